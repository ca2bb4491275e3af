R22: memory clock gates for release 2.0
=======================================

Release 2.0 has to take 10% off the engine's workload power, 256.26 mW in
R21. R21's own power check shows where it goes (``doc/power.rst``): every
memory macro model charges 1.345 pJ on each edge of its clock pin, enabled
or not, which is 3.2 mW a macro and 95.8 mW over the 30 macros. The workload
enables the lane's cascade upper bank in no cycle, its lower bank in 44%,
the tracker memories in 0.03% and the staging banks in 37%. We expected
5.22 mW a lane and 14.41 mW in the top from gating each macro's clock by its
enable, 35.3 mW in all, before the change was made.

The RTL change is one clock gate in each memory wrapper (329910b). The
layout and sign-off ran in the working build at ``THREADS=8``.

Estimate at the clock stage
---------------------------

``scripts/power_estimate.tcl`` reads a placed stage with R21's workload
activity and clocks each gated memory at its enable's duty. At the clock
stage (TT, memories' fixed figures not included):

.. list-table::
   :header-rows: 1

   * - level
     - R21 layout
     - gated layout
     - of which memories
   * - lane
     - 37.9 mW
     - 33.4 mW
     - 20.29 to 15.06 mW
   * - top's own
     - 38.3 mW
     - 23.8 mW
     - 20.3 to 5.8 mW

The engine estimate was 4 x 4.5 + 14.5 = 32.5 mW below R21, so the change
went on to routing.

Lane
----

The first lane ended at -42.2 ps setup after the ECO stage, on the
builder's integral words::

   u_builder.integral[143]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1026.82 1069.04  -42.22 (VIOLATED)
     1    0.60   16.69   39.90  374.49 v hold5203/Y (HB1xp67_ASAP7_75t_R)
     2    1.36   38.90   87.66  462.15 v hold3957/Y (HB3xp67_ASAP7_75t_R)

The shift-mode hold repair had put 126 ps of delay cells on the output of
``integral[415]`` in front of its whole fanout, for the scan input of the
next register, and the functional path to ``integral[143]`` carried them.
In R21 the same path had +107 ps. The memory clocks were not the cause: the
memories' hold slack at their data pins was still over 95 ps. The lane's ECO
stage now removes hold cells from paths that miss setup and gives each scan
input that misses hold in ``shift`` a delay cell of its own (6c046b7). It
removed 4 cells, and the lane ended at +10.1 ps setup and +12.6 ps hold in
the flow, with no shift-mode hold miss.

``signoff run signoff/fdt_lane.toml -j 6 --record``::

   SIGNOFF PASS fdt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make BLOCK=fdt_lane check-lane scan-shift`` passed.

Top
---

The top took four layouts.

1. Hold -111.0 ps at ``clk_ctl_o`` at FF. After routing, the balance stage
   moved 38 control-register gates onto the control gate tap's own wire and
   33 onto the net below it. The slowed edge put ``u_base_gate`` 249 ps
   behind the tap, and the control registers ended far after the forwarded
   clock. Each net now takes at most 12 moved inputs, latest first (c53408c).
2. Hold -26.6 ps at ``clk_ctl_o`` at SS. Twelve gates on the tap's wire
   still gave ``clkbuf_0_clock_tap_control_gates_wire`` 149.5 ps. The tap's
   own wire now takes none (R21 had moved none there either).
3. The flow met setup +9.3 ps and hold +5.4 ps, but flat timing missed hold
   at FF on the outputs: ``noc`` -1.8 ps and ``box`` -0.5 ps in ``func``,
   ``control`` -3.3 ps in ``shift``. The top's own timing counts output
   budgets from the mean of its registers, flat timing from both levels',
   and at FF the lanes pull that mean later: the same outputs had 31.7 and
   29.9 ps of hold in the flow. The ECO stage now pads outputs to 40 ps of
   hold in both modes, the forwarded clock aside (50 pins in ``func``, 24
   in ``shift``).
4. Flow setup +9.3 ps, hold +5.5 ps. Flat timing passed in both modes at
   both corners, and every project script passed. The sign-off failed one
   check::

      FAIL  routing      5 of 7 items passed, 1178 s
           fail rules/Lef58EolKeepOut/M2: 6 in .../routing/violations.txt: _40304_ and inst:u_ctl_regs.g_level[14].base[4]$_DFF_P_ at 121.177 329.238 um, ...
           fail rules/Lef58SpacingEndOfLine/M2: 1 in .../routing/violations.txt

   The ECO stage's detailed route had stopped with 5 violations at two
   register pins (``DRT-9910``). The ECO stage now routes again on its own
   wires, with the nets at the markers first and another seed, up to three
   times.
5. Flow setup +9.3 ps, hold +5.5 ps, the same as the fourth layout. The
   moved cells were ``u_ctl_regs.g_level[14].base[4]`` and
   ``u_mac.s1_part[4][33]``, the route ended with no violation, and
   ``signoff run --only routing,slack,power`` passed with the same slacks
   and power as the fourth layout's whole run.

Sign-off of the fourth layout
-----------------------------

``signoff run signoff/fdt_top.toml -j 8 --record``::

   FAIL  routing      5 of 7 items passed, 1178 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_slot_use_pct=82 bench_cycles=88884 ... power_mw=221.33 ... setup_slack_ns=0.019327 hold_slack_ns=0.007993 ...
   SIGNOFF FAIL fdt_top (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt, record

Every other check passed: bench (15 runs, 88,884 cycles, slot use 82%),
coverage 98.84% / 97.09%, mutants 29 of 30 and 20 of 20 (survivor 20),
the six faults, gate-level simulation, equivalence, DRC, LVS, IR drop
1.22% / 1.12%, power and levels. Flat timing, the clock-closure record, the
lane links, scan shift, the floorplan and spare checks, the power-up check
and ``make check-duty`` passed on it, and ``make hand-off check-views
views-compare`` put every port's view within 1.5 ps of flat timing.

Against R21
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - lane R21
     - lane R22
     - top R21
     - top R22
   * - ``power_mw`` (top: engine)
     - 52.05
     - 46.90
     - 256.26
     - 221.33
   * - internal / switching / leakage, mW (top: own cells)
     - 31.54 / 5.70 / 0.81
     - 26.38 / 5.70 / 0.81
     - 32.35 / 5.04 / 0.86
     - 18.03 / 5.03 / 0.88
   * - clock / registers / combinational, mW
     - 4.18 / 11.57 / 2.01
     - 4.31 / 11.56 / 1.96
     - 5.70 / 11.00 / 1.34
     - 5.80 / 10.99 / 1.35
   * - memories' analysed power, mW (without the fixed figures)
     - 20.30
     - 15.07
     - 20.20
     - 5.81
   * - workload energy, nJ
     - 1,349.0
     - 1,215.4
     - 19,186.7
     - 16,571.1
   * - cell area, um2
     - 5,561.5
     - 5,550.4
     - 8,570.8
     - 8,675.2
   * - registers (counted in the routed netlists)
     - 8,252
     - 8,252
     - 12,949
     - 12,949
   * - clock gates
     - 3
     - 9
     - 145
     - 151
   * - clock buffers (named by the clock stage)
     - 537
     - 580
     - 1,426
     - 1,582
   * - hold buffers, % of cell area
     - 4.87
     - 5.10
     - 4.09
     - 4.28
   * - setup / hold slack, sign-off, ps
     - +35.2 / +13.0
     - +15.8 / +12.6
     - +20.8 / +6.5
     - +19.3 / +8.0
   * - skew / insertion at SS, flat, ps
     - -
     - -
     - 36.7 / 515.3
     - 72.0 / 551.3

The lane's registers, cells and power groups other than the memories are
within 3% of R21. In the top the output hold pads (74) and 156 more clock
buffers add 104 um2 of cells, and the gated-memory tree ends 36 ps later at
SS than R21's, with 36 ps more skew, both inside the limits.

Not run in R22: a whole sign-off of the fifth layout (the release run makes
it), and a power estimate at placement of the top's fifth layout.

R13: one ``make signoff`` run signs off both levels
====================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean clone of
commit 83e958b, with an empty build folder, from 11:26 to 13:52 (2 h 26 min).
It rebuilt the lane and the top from synthesis to GDS, ran the sign-off on
the lane and then on the top, one after the other, and then the project's
scripts. The layout inputs are those of the R12 trial (``c101d59``), and every
figure below matches that trial, so the top's layout rebuilt unchanged.

Verdicts
--------

::

   SIGNOFF PASS fdt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat timing: func SS / func FF / shift SS / shift FF  checks passed
   SCAN SHIFT PASS (lane: 4 chains of 2,063; top: 4 chains of 11,477)
   58464 routed signal nets checked, checks passed   (floorplan check, routed top)
   XCHECK PASS: 400 cycles, no unknown control output

``runs/signoff.csv`` holds the figures that this run recorded.

Afterwards ``signoff run signoff/NAME.toml --release`` ran on the same build,
each with its own ``--out``, lane at ``-j 4`` and top at ``-j 8``:

::

   SIGNOFF PASS fdt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs add the ``record`` check, which compares the figures with
``runs/signoff.csv`` and passed at both levels. The top's release run took
1 h 40 min, 100 min of it in DRC.

Figures
-------

.. list-table:: R13, slow corner unless stated, 5% OCV
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - lane
     - top (sign-off)
     - flat, both levels
   * - setup slack, func SS
     - +35.2 ps
     - +33.7 ps (worst of modes and corners)
     - +20.9 ps
   * - hold slack, func FF
     - +13.0 ps
     - +7.7 ps (worst, shift FF) over the 8 ps uncertainty
     - +6.5 ps over the 8 ps uncertainty
   * - shift mode, SS setup / FF hold
     - met
     - met
     - +134.4 / +9.2 ps
   * - cell area, utilization
     - 5,561.5 um2, 54.1%
     - 8,501.9 um2, 68.8%
     -
   * - insertion delay, core clock
     - lane registers 244.5 ps after the pin
     - 559.3 ps (top alone)
     - 520.4 ps
   * - insertion delay, ``clk_ctl``
     -
     - 575.1 ps (top alone)
     - 545.1 ps
   * - skew, flops and memory clock pins
     -
     - 43.2 ps (top alone)
     - 35.9 ps over 43,915 sinks
   * - hold buffers
     - 271.0 um2, 4.87%
     - 336.5 um2, 3.96% (flat script)
     -
   * - power
     - 51.43 mW
     - 253.82 mW, lanes included (estimate)
     -
   * - synthesized cells
     - 31,380
     - 43,688
     -

At FF the flat figures are 333.5 ps insertion and 34.0 ps skew. The lanes'
registers sit 7.8 to 9.5 ps before the top's core mean at SS and 11.0 to
12.3 ps after it at FF; the handed lane latency (243.1 ps at SS, 149.9 ps at
FF) is within 2.2 ps of the measured one at all four placements
(``doc/clock_closure.rst``). The lane-links script gave the lane's timing
model and its routed netlist within 6.4 ps of each other at SS and 2.9 ps at
FF on every link port.

Mutants
-------

The top's release run killed survivor 16 of the earlier runs (the
multiply-accumulate datapath's positive saturation), which the fourth frame
of ``word_zero`` was written for. Five remain, all listed in the README as
weaknesses: 0 (the staging round-robin's second turn), 20 (a group port's
reset), 27 (the staging memory enable in test mode), 95 (a lane's cascade
write valid) and 98 (the frame controller's start margin). The white-box
checkers of ``make sim`` catch 0 and 27, but the sign-off bench cannot bind
them, so the sign-off counts them as survivors.

What was not run
----------------

The hand-off views (``make views``) were not rebuilt from this run's
database; the views listed in ``doc/integration.rst`` come from the R12
trial layout, whose figures this run repeats.

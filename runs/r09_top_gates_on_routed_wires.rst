R09: gated trees balanced on the routed wires
=============================================

R08 ended with the tracker's capture registers at 619 ps and the smallest
gates' registers at 421 ps at SS, a flat skew of 197.9 ps against 100.

Causes found
------------

- The tree builder delayed the capture gate's tree by up to 107 ps on its
  own, to spare hold cells (its log: ``A tree is built to end up to 107 ps
  later than it could``). The tool settings now turn that off for the top.
- The per-gate balance after the tree never measured most gates. It looked
  registers up by their database names, which escape brackets, in a table
  keyed by the timer's names, which do not; only registers without brackets
  were found. Names are now compared without the escapes.
- Even balanced after the tree, the gated registers spread from 454 to
  565 ps once routed, where the placement estimate had every gate within
  8 ps. Read with two corners loaded, the routed arrivals of the gated trees
  were far from those of a session of one corner, so the balance could not
  be done in the ECO stage.

Fix: a stage after routing (``5_balance``) reads the extracted parasitics in
a session of the slow corner alone, chooses for each of the 145 gates and 6
memories a feed point higher up its tap's tree or a number of pads, makes
the changes, removes pads left without a load, and routes the changed nets
again. The ECO starts from it.

Runs
----

Figures in the flow's own view (SS setup, both corners for hold), and the
clock-closure record at SS with the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - final WNS (ps)
     - hold (ps)
     - insertion (ps)
     - skew (ps)
     - hold buffers
   * - R08, run 6
     - (reference)
     - +9.8
     - +10.1
     - 619.0
     - 197.9
     - 10.9%
   * - 8
     - tree builder may not delay gated trees
     - -3.0
     - +10.1
     - 564.6
     - 110.6
     - 10.4%
   * - 10
     - gate balance measured by name again, ``5_balance`` after routing
     - +1.2
     - +5.3
     - 542.8
     - 52.8
     - 11.1%

In run 10 the balance after routing moved 41 gates and memories against a
target of 499.1 ps (a feed from higher up for 22, one pad for 19) and removed
14 pads left without a load. At FF the insertion is 351.1 ps and the skew
51.0 ps. At SS the memories lie 3.8 to 10.4 ps after the registers' mean, and
the lanes' registers 10.2 to 22.4 ps after it.

Sign-off of run 10
------------------

A first whole run was stopped after 17 minutes, with the lane's routed
netlist named as its model for gate-level runs: that netlist holds fill,
decap and tap cells, which have no model, so power, IR drop and gate-level
simulation could not build. Without it, ``signoff run signoff/fdt_top.toml
-j 4 --record`` was run again in full on the same layout:

.. code-block:: text

   PASS  placement, grid, macros, size, design, bench, coverage
   PASS  structure, equiv, rtl, lvs, power, crossings, electrical, clocks,
         corners, parasitics, sdc, constrained, exceptions (these thirteen
         failed only on their stale pending rows, since removed)
   OPEN  slack    39 of 42: hold/shift/FF -17.8 ps at 352 scan inputs,
                  hold/shift/SS -6.7 ps and TT -9.1 ps at scan_en into SE
   OPEN  ir       drop 3.25% on VDD, 3.18% on VSS (limit 2%), worst at
                  u_staging.u_bank0_low
   OPEN  routing  3 M2 end-of-line markers, _40230_ and _40344_
   OPEN  gatesim  0 of 22: the lane walker's assertion at the first edge
   PASS  drc      on 432 of the die's 2,160 windows, drawn at random;
                  153,969 markers in 16 rules that stock blocks break too
                  are not judged
   PASS  mutants, goals (slot use 82%), record (15 figures)
   OPEN  levels   the lane's PASS predated a change of
                  rtl/top/fdt_noc_read.sv, which the lane's bench includes;
                  a new whole lane run then ended in SIGNOFF PASS fdt_lane,
                  27 passed, with the same figures
   SIGNOFF FAIL fdt_top (not signed off): 9 passed; open: gatesim,
                routing, ir, slack, levels (the 16 failed checks failed
                only on stale pending rows)

Every setup check passed at every corner, and every hold check in ``func``.
The slew misses of R08 are gone, and so is its port skew: all 13 items of
the clocks check pass. Setup slack is +10.8 ps at SS. The top's power is
254.2 mW, which includes each lane's 51.43 mW from the lane's own run. The
whole run took 3 hours 12 minutes, most of it DRC.

Diagnosis: the balance after routing moves gated registers against the
control registers, which run about 100 ps early in shift mode through the
divider's bypass, and the ECO repairs hold in the functional mode only. The
trials of R10 address it. The lane's routed netlist as its model for
gate-level runs was dropped again: it needs a copy without fill, decap and
tap cells, which is not written yet.

Flat timing of run 10 (``make flat-timing``), setup and hold WNS in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - FF
   * - func
     - +1.2 / +5.4
     - +43.9 / +1.4
   * - shift
     - +132.2 / +17.0
     - +291.8 / -34.6

The shift miss is ``ctl_rdata`` against its 0 ps hold budget, launched from
a control register that the bypass clocks 137 ps before the mean register.

Found afterwards
----------------

Reading the routed netlist for the top's scan shift simulation, which has
not been written for the top yet, showed that lane 3's ``scan_out`` pins are
unconnected. The RTL joins the lanes' chains from ``scan_in`` through lanes
0 to 3 to ``scan_out``, and the top's stitching then drives each
``scan_out`` port from the last register of its own chain, dropping the
lane's pin that drove it. The lanes' registers are therefore not observable
at the top. The stitching now continues each chain from lane 3's
``scan_out`` pin (commit 88d0625). The top rebuilt with it, in the flow's
own view and its clock-closure record at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - rebuilt
   * - final WNS, func
     - +1.2 ps
     - +6.5 ps
   * - hold, func
     - +5.3 ps
     - +9.2 ps
   * - hold, shift
     - -10.2 ps
     - -8.0 ps
   * - router markers
     - 3
     - 0
   * - insertion, skew
     - 542.8 ps, 52.8 ps
     - 533.3 ps, 52.5 ps
   * - hold buffers
     - 11.1%
     - 12.0%

A partial sign-off of the rebuilt top (``--only slack,electrical,clocks,
sdc,constrained,exceptions,crossings,routing``, with a copy of the
configuration that names its build folder) gave:

.. code-block:: text

   PASS  crossings    6 of 6
   PASS  routing      6 of 6 (no marker)
   PASS  clocks       13 of 13
   PASS  sdc, constrained, exceptions
   FAIL  slack        41 of 42: hold/shift/FF -13.4 ps on 18 endpoints,
                      u_ctl_regs.kf_r[15] to u_frame_ctl.frame_r[15]
   FAIL  electrical   11 of 13: 4 pins over 0.32 ns at SS, worst 0.331 ns
                      at g_port[0].u_port.band_data[98], behind a hold cell

Its whole sign-off has not been run.

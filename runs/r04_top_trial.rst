R04: top floorplan trial
========================

Before the top's RTL and a routed lane existed, the L-shaped floorplan, the
power grid and the clock trunk were tried on a stand-in netlist of 15,145
cells (4,683 registers) with the right ports and memories, and a placeholder
lane abstract of 131.3 x 231.1 um with its pins on the north edge. All figures
here rest on that stand-in and on an abstract, so they are estimates.

- Die 560.304 x 410.400 um. Notch 223.776 x 142.560 um at the northeast
  corner, 39.9% of the width and 34.7% of the height, with no row, cell,
  strap or wire in it.
- Lanes in one row along the south edge, all R0, channels 9.936 um. The strip
  above lanes 2 and 3 is 34.1 um high.
- Global placement: WNS +11.8 ps, TNS 0, overflow 0.098.
- Clock tree: a trunk from the west pin to a centre buffer, two equal branches
  and four equal taps. The four lane clock pins arrive within 1.3 ps of each
  other without padding.

.. list-table::
   :header-rows: 1

   * - clock figure
     - SS
     - FF
     - limit
   * - flat insertion delay, core
     - 565.1 ps
     -
     - 595 ps
   * - flat skew
     - 56.1 ps
     - 48.0 ps
     - 100 ps
   * - insertion delay, ``clk_ctl``
     - 645.7 ps
     -
     - 714 ps
   * - worst hold at a lane pin or memory
     - +28.7 ps
     - +1.0 ps
     - 0
   * - hold buffers, share of cell area
     - 2.2%
     -
     - under 10%

What failed
-----------

- At the clock tree stage setup missed by 66.4 ps (TNS -1,051 ps) on paths from
  control registers into the core, because the ``clk_ctl`` registers were
  clocked 129 ps after the core registers. The divided clock's registers must
  be balanced against the core's.
- Shift-mode hold missed by 5.9 ps.
- Routing was clean (0 violations, none in the notch, above M7 or over a
  lane), but extraction stopped on four scan-enable nets whose metal reached
  no pin, so no parasitics, no ECO, no IR drop and no sign-off were run.
- The global-placement check found constraint gaps: no delay on the reset
  inputs and on ``clk_ctl_o``, and an SDC query that matched two cells.

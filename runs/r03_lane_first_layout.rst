R03: first lane layout
======================

The lane netlist of 30,623 cells and 8,202 registers (two windows, before the
walker change of R02) was taken through the whole flow at 8 threads: floorplan,
scan swap, placement, scan stitching, clock tree, routing, ECO, final, GDS and
the abstract. The flow took about 3.5 minutes, and a second run gave the same
figures.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - utilization
     - cell area
   * - global placement (SS, scan, clock gates, OCV, uncertainty)
     - +6.2 ps
     - 0
     - ideal clocks
     - 51.5%
     - 5,144 um2
   * - clock tree
     - +7.4 ps
     - 0
     - +10.0 ps
     - 52.3%
     - 5,361 um2
   * - global route
     - -31.9 ps
     - -101 ps
     - +0.1 ps
     - 52.3%
     - 5,361 um2
   * - routed, after the ECO stage
     - +24.1 ps
     - 0
     - +13.3 ps
     - 52.8%
     - 5,515 um2

Routing ended with no overflow, no router violation and no antenna fault.
Insertion delay was 208 to 270 ps at SS, hold buffers 275 um2 (5.0% of the cell
area), SLVT 4.2% of the cells. The placed and the routed netlists were proved
equal to the RTL with ``scan_en`` at 0.

A partial sign-off run (placement, macros, grid, routing, electrical, slack,
clocks) passed: setup +33.9 ps, hold +13.2 ps, mean clock latency 241 ps, skew
15.5 ps, port skew 9.0 ps.

Faults found and fixed on the way
---------------------------------

- Stacked memories abutting each other left 4 router markers. They now stand
  0.96 um apart.
- With two corners in one session the extraction reached one corner only.
  Parasitics are now written and read back for each corner.
- Repair had placed an ``INVxp33`` in the scan-enable tree (0.55 ns slew).
  Those cells are barred from repair, which doubled the hold-buffer area.

Open
----

- Utilization 52.8% against the 54% target: the routed area grew 1.16 times
  from synthesis, not the planned 1.25. The outline is set from the measured
  factor in the next run.
- Not run: function, logic, power, IR drop, DRC and LVS checks of the sign-off.
- A probe of the grid with the router's analyzer read 0.46% drop at 78 mW with
  default activity, after the straps were tightened to M5 at 2.16 um and M6 at
  4.32 um (a sparser grid read 4.9%). This is not a sign-off figure.

R05: lane at 54% and its sign-off
=================================

The lane was rebuilt from synthesis on the RTL of R02 and the row-urgency fix
(31,380 cells, 8,252 registers), with the outline set from the measured
routed growth of 1.16 at 54% (core 124.416 x 218.16 um).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - utilization
     - cell area (um2)
   * - floorplan
     - -70.9
     - -277.2
     - ideal
     - 52.1%
     - 5,021.8
   * - global placement
     - -58.8
     - -348.2
     - ideal
     - 52.7%
     - 5,194.3
   * - clock tree
     - +19.5
     - 0
     - +10.0
     - 53.5%
     - 5,403.0
   * - global route
     - -15.0
     - -49.5
     - +2.2
     - 53.5%
     - 5,403.0
   * - detailed route
     - +23.8
     - 0
     - +7.3
     - 53.7%
     - 5,452.1
   * - after the ECO stage
     - +23.5
     - 0
     - +13.0
     - 54.1%
     - 5,561.5

Routing left no overflow and no router violation. Hold buffers are 271 um2
(4.9% of the cell area) and SLVT 2,344 of 38,591 cells (6.1%), both from
``make check-lane``. ``make scan-shift`` passed all four chains of 2,063
registers.

Sign-off
--------

The first whole run (``signoff run signoff/fdt_lane.toml -j 6``, 35 minutes)
passed 26 checks and failed two:

.. code-block:: text

   FAIL  gatesim  synth/test=workload,case=workload: fails from seed1, seed2, seed3, ones:
         noc_rready is 1 in core reset
   ERROR record   runs/signoff.csv has no row for fdt_lane

The gate simulation failed in the bench, not in the lane: the bench judged the
ports before the reset had acted from a random start, its reset inputs began
low so that the synchronizers never saw a falling edge, and its box sink took
a random record before the reset. After the bench fixes, ``--only
bench,gatesim`` passed 22 of 22 items on the synthesized and the routed
netlists (1,133 s).

Figures of the first run: setup +35.2 ps (func, SS), hold +13.0 ps (FF),
shift setup +2.49 ns, mean clock latency 236 ps, skew 17.3 ps, clock slew
29 ps, port skew 11.1 ps, IR drop 0.146% (limit 1%), power 51.4 mW, DRC and
LVS clean, mutants 100% and 100%, lines 98.0%, branches 95.4%. The memory
paths, power and IR drop use the memories' typical-only views, so those
figures are estimates. The DRC deck ran on 60 of 299 windows, as the sign-off
does for a die of that size.

R08: top clock tree and hold repair reworked, first whole top sign-off
=====================================================================

R06 left the top 533.6 ps short of setup at SS on control-to-core paths
that carried 400 to 800 ps of hold buffers, with the tracker memories
100 ps late. We read the paths and the tree before changing anything.

Causes found
------------

- The memory clock buffers were fed from the nearest leaf of any tree. The
  tracker memories hung behind the tracker's capture gate and one staging
  memory on the control tree, which would have clocked them wrongly as well
  as late.
- Hold was repaired at global route on the global-route estimate, which put
  the clock trunk about 120 ps later than the routed wires do (lane pins at
  380 ps against 270 ps). The core registers then looked late against the
  control registers, and that repair added 5,203 hold buffers on 452
  control-to-core endpoints, 11 a path. After detailed routing the same
  paths missed setup by 514.8 ps.
- The divider's register and inverter were the smallest cells, and the
  divided clock left the bypass mux about 120 ps after the bypassed one.
- Three control inputs had no port buffer, and ``noc_rresp[0]`` ended at
  its pin (an unconstrained endpoint).

Fixes, in the order they were run
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - run
     - change
     - result
   * - 2
     - memories on the core registers' tree, per-gate and per-memory
       balance after the tree, x3 and x4 divider cells, port buffers
     - memories level with the lanes (502 to 516 ps), route -514.8 ps
   * - 3
     - no hold repair at global route
     - route +9.8 ps; the ECO's tap rebalance then added 5,521 hold
       buffers and left -30.5 ps
   * - 4
     - clock defined on a buffer behind the divider, gating check dropped
     - stopped at the tree: with two corners loaded the control tree read
       1,168 ps; reverted
   * - 5, 6
     - ECO without tap rebalance; nets renamed apart from their cells
     - route +9.8 ps, final +9.8 ps and +10.1 ps hold in the flow's view

The R06 row and run 6, at SS with 5% OCV (flow figures, both corners loaded
for hold):

.. list-table::
   :header-rows: 1

   * - stage
     - R06 WNS (ps)
     - run 6 WNS (ps)
     - run 6 hold (ps)
     - run 6 cell area (um2)
   * - global placement
     - -59.4
     - -73.7
     - +38.9
     - 7,893
   * - clock tree
     - -239.8
     - -134.2
     - +10.0
     - 8,882
   * - global route
     - -247.9
     - -145.6
     - -11.1
     - 8,882
   * - route
     - -527.6
     - +9.8
     - -0.6
     - 8,982
   * - final
     - -527.6
     - +9.8
     - +10.1
     - 9,240

Global placement overflow 0.0991, global route without overflow, three M2
end-of-line markers left by the router at the same place as in R06.

Clock closure of run 6, routed
------------------------------

``make clock-closure-top CLOCK_STAGE=6_final``:

.. code-block:: text

   top registers, mean                     487.2        0.0       23.2
   top registers, earliest                 421.1      -66.1
   top registers, latest                   619.0      131.9
   u_tracker.u_state_high.u_macro          504.3       17.1      108.2       18.9
   insertion_ps             619.0
   skew_ps                  197.9
   hold_buffer_pct          10.9

The memories were fixed, but the tracker's capture registers now ended at
619 ps. The tree step's log told why: ``A tree is built to end up to 107
ps later than it could: paths into a later tree would miss hold``. The tree
builder delays a gated tree on its own to spare hold cells. R09 turns that
off and balances the gates on the routed wires.

Sign-off of run 6
-----------------

``signoff run signoff/fdt_top.toml -j 4 --record`` was started on run 6 and
stopped during DRC, once the layout of R09 stood. The checks that finished:

.. code-block:: text

   PASS  placement, grid, macros, size, design, bench, coverage
   PASS  structure, equiv, rtl, lvs, power, corners, parasitics, sdc,
         constrained, exceptions (each failed only on its stale pending row)
   OPEN  slack        41 of 42: hold/shift/FF -0.48 ps at one scan input
   OPEN  electrical   11 of 13: 4 pins over the 0.32 ns slew limit at SS,
                      worst 0.390 ns, behind hold delay cells
   OPEN  clocks       12 of 13: port skew 50.6 ps against 42.1 ps at one
                      group register fed from a port
   OPEN  crossings    4 of 5: the resets in shift mode have no entry
   OPEN  gatesim      0 of 22: the lane RTL's walker assertion fails at the
                      first clock edge, from a random start

Every setup check passed at every corner. An earlier attempt of the same
run had failed rtl, structure, crossings, equiv, power and ir at once: the
trunk, branch and memory clock buffers shared their names with their nets,
and the netlist reader refused the routed netlist.

Diagnosis of the open items
---------------------------

- gatesim: in the top's gate-level runs the lanes were simulated from their
  RTL, whose assertions judge the lane's state at the first edge, before
  the lane's reset register has taken a value. The lane's own gate-level
  runs use its netlist and pass. The top now names the lane's routed
  netlist as the lane's model for gate-level runs.
- crossings: the reset entry covered ``func`` only; ``shift`` now has its
  own.
- electrical: the ECO's hold repair ran after its last slew repair; a
  second slew repair now follows it.
- Not run on this layout: DRC, IR drop, routing, mutants, levels.

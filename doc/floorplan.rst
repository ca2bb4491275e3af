Lane floorplan
==============

The lane, ``fdt_lane``, is one hardened block that the top places four times
(``u_lane0`` to ``u_lane3``). Its six memories stand in two columns on the
west and east edges with their pins facing the logic between them, and every
signal pin is on the north edge, where the top's link registers sit. The
block is taller than wide so that each column holds two integral memories
and one cascade memory.

The flow scripts are ``flow/stages/*.tcl`` with the lane's settings in
``flow/fdt_lane/setup.tcl`` and its own steps in ``floorplan.tcl``,
``clock.tcl`` and ``eco.tcl``. ``make floorplan``, ``place``, ``cts``,
``route``, ``eco``, ``final``, ``gds`` and ``abstract`` (with
``BLOCK=fdt_lane``) build each stage under ``build/fdt_lane/``. A stage runs
again only when the content of its inputs changes.

Outline
-------

The outline is computed in ``setup.tcl`` from a recorded figure of the lane's
synthesis. The netlist in use holds 30,623 cells, 8,202 of them registers,
and 13,188.1 um2 of area with the memories. The figure is recorded again
whenever the synthesis moves by more than the check's tolerance, and frozen
with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - quantity
     - value
     - from
   * - memories, 4 x 33.25 x 46.8 + 2 x 16.72 x 84.0
     - 9,033.4 um2
     - macro LEFs
   * - standard cells after synthesis
     - 4,154.8 um2
     - 13,188.1 less the memories
   * - scan, 8,202 x (1.35 - 1.08) x 0.27
     - 598.0 um2
     - SDFHx1 over DFFHQNx1
   * - routed cells, 1.25 x (4,154.8 + 598.0)
     - 5,940.9 um2
     - planned growth to routing
   * - core, (9,033.4 + 5,940.9) / 0.54
     - 27,730 um2
     - 54% utilization
   * - core width, sqrt(27,730 / 1.75) on a 0.432 um grid
     - 125.712 um
     - sites and M5 tracks
   * - core height, on a 2.16 um grid (eight rows)
     - 220.32 um
     -
   * - die, core plus 0.432 um and 1.08 um margins
     - 126.576 x 222.48 um
     - abstract size

The margins keep the outer rails and their vias inside the die. Utilization
counts cells, taps and memories over the core, and leaves out filler and
decap cells.

Memories
--------

The memories are found by master name and instance path. Their pins lie on
the master's left edge on M4, so the west column is mirrored (MY) and the
east column is not.

.. list-table::
   :header-rows: 1
   :widths: 40 15 10 35

   * - instance
     - master
     - orient
     - lower left (um)
   * - ``u_integral_mem.u_top_low``
     - 64x256
     - MY
     - 0.432, 174.576
   * - ``u_integral_mem.u_top_high``
     - 64x256
     - MY
     - 0.432, 126.816
   * - ``u_integral_mem.u_bottom_low``
     - 64x256
     - R0
     - 92.880, 174.576
   * - ``u_integral_mem.u_bottom_high``
     - 64x256
     - R0
     - 92.880, 126.816
   * - ``u_cascade_mem.u_low``
     - 256x128
     - MY
     - 0.432, 1.104
   * - ``u_cascade_mem.u_high``
     - 256x128
     - R0
     - 109.392, 1.104

Copy A (top rows) is on the west and copy B (bottom rows) on the east, so the
two 486-bit reads of a rectangle arrive from opposite sides into the column
extractor in the middle. The integral memories are under the north edge,
next to the builder that writes them from the band link. The cascade
memories are at the south end, where the walker reads one word a cycle and
the ``csc_`` writes arrive only between bands.

- Every memory is flush with the core's west or east edge, within one M5
  pitch, so no short row with missing taps forms beside it.
- Origins lie on the 0.048 um grid of M4 and M5.
- Stacked memories stand 0.96 um apart. Abutted, the router could not reach
  the corner pins where they meet (four spacing and short markers on M4 in
  the first routed run).
- The two stacks leave 41.7 um of rows between them at each side, and the
  middle strip is 59.2 um wide.

Keep-outs
---------

- Rows stop 2.0 um from the pin edge of each memory and 1.0 um from its north
  and south edges (``tapcell`` halos).
- A soft blockage 6.0 um deep lies in front of each pin edge. The placer keeps
  logic out of it, and timing repair may put buffers there. The memory inputs
  need about 50 ps of hold at every corner, which takes several buffers a
  pin.

Pins
----

All 315 signal pins are on the north edge on M5, between the memory columns.
M6 runs horizontally, so it carries no pin on that edge. The clock pin is at
the middle of the edge and each group gets a share of its side in proportion
to its pin count.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - group
     - pins
     - x (um)
   * - ``band_*``
     - 130
     - 34.68 to 60.87
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in*``
     - 7
     - 60.87 to 62.28
   * - ``clk``
     - 1
     - 63.28
   * - ``scan_out*``
     - 4
     - 64.28 to 64.90
   * - ``hit_*``
     - 34
     - 64.90 to 70.20
   * - ``csc_*``
     - 139
     - 70.20 to 91.88

The supply pins are the M6 straps where they meet the west and east edges.
The top joins them from M7.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - layer
     - shape
     - use
   * - M1, M2
     - 0.018 um rails, 0.54 um pitch
     - cell rows
   * - M5
     - 0.12 um straps, 2.16 um pitch
     - core and over each memory, vertical
   * - M6
     - 0.288 um straps, 4.32 um pitch
     - horizontal, pins at both side edges

Over the memories the M5 straps pick up the M4 supply bars and meet the M6
straps. The lane has 1% of the supply for its static drop. A first grid with
straps at 10.8 um dropped 4.9% (VDD) and 5.2% (VSS) in a probe with the
router's analyzer, fed on the M6 straps, at the default activity (about 90 mW,
the memories set to 2.5 mW and 2.0 mW). At the pitches above the same probe
reads 0.46% (VDD) and 0.47% (VSS) on the routed lane (78 mW). That probe is no
sign-off figure, since the workload's activity and the top's feed points are
not in it. It also warns that two VSS bars of ``u_integral_mem.u_bottom_low``
(1.6% of its supply metal) are reached by no strap.

Placement and scan
------------------

- Every register but the excluded ones (none in the lane) is swapped for the
  SDFH of the same drive and threshold flavor after the floorplan. SDFH has
  only QN, so each chain inverts at every register.
- After a first global placement, the registers are cut into four strips of
  equal count from west to east. Each chain runs south through the west half
  of its strip and back north through the east half, so that both ends are
  near the pins. The chains are 2,050, 2,051, 2,050 and 2,051 long.
- ``scan_en`` drives a buffer tree of fanout 24 built by location (357
  buffers in two levels).
- Global placement is timing driven with a target density of 0.54 and one
  site of padding on each side of a cell.
- Repairs use no ``*xp33`` cell. An INVxp33 that repair had put into the
  ``scan_en`` tree drove 21 pins at 0.55 ns of slew, over the 0.32 ns limit,
  which the sign-off command found and the flow did not, since ``scan_en`` is
  a constant in the functional mode.
- Hold is repaired in both modes. After each functional repair the flow reads
  the shift constraints, lifts the case analysis on ``scan_en`` so that the
  chains and the enable tree are timed, repairs slew and hold and reads the
  functional constraints again.

Clock tree
----------

The lane's latency is one figure for all four placements, taken from its
abstract. The memory clock pins leave the clock net while the tree is built,
since the tree builder would otherwise put them on a macro tree clocked well
ahead of the registers. Each then gets a buffer of its own next to its pin,
fed from the net that drives the nearest leaf buffer of the ungated tree.
That puts the memories at the depth of the registers. A memory clock pin
takes 25 fF, so that buffer is a BUFx8.

- Clock wires are estimated with M5's resistance (``set_wire_rc -clock``),
  not the platform's 51 ohm/um.
- LVT buffers BUFx4, BUFx8 and BUFx12f, a BUFx16f at the root, sink clusters
  of 20 within 40 um.
- Routing of clock nets from M4 to M6.

Checks
------

``scripts/check_floorplan.tcl`` reads a stage's DEF and the flow's settings.
It fails on:

- a core other than the one ``setup.tcl`` computes, or one not taller than
  wide
- utilization more than 3 points from 54%
- a memory count other than six, a memory whose pins face away from the
  logic, one more than 0.05 um from its core edge, or one not fixed
- a cell inside a memory halo, or a missing hold-buffer blockage
- a signal pin off the north edge or off M5, a supply pin off M6, a missing
  port, or a clock pin more than 2 um from the middle of the edge
- a routing layer above M6 in the settings or in the DEF's wiring
- a plain register, a chain that does not run from ``scan_in[j]`` to
  ``scan_out[j]`` (through buffers and inverters that repair added), a scan
  register on no chain, or chains more than 5% apart in length

It was seen to fail on a copy of the placed DEF with one west memory turned
to R0 and some pins moved to M4 (``memory ... has its pins away from the
logic``, ``pin hit_valid on M4, not M5``). It also failed once on the routed
lane itself, where repair had put a CKINVDCx20 into a chain and the trace did
not follow it. The trace now follows that cell class.

``make ci-place BLOCK=fdt_lane`` runs the floorplan, both global placements,
legalization and this check. It fails on check_setup warnings (unconstrained
endpoints, missing delays or clocks), on any constraint that names a missing
object while the SDC is read, on a memory that is not fixed, is off the grid,
leaves the core or overlaps another, and on an unconnected supply pin or
grid. It was seen to fail on an SDC with ``band_valld`` in place of
``band_valid`` and on one without the input delay of ``hit_ready``.

Results
-------

Run of ``make final abstract gds ci-place BLOCK=fdt_lane`` on the netlist of
30,623 cells, with ``constraints/fdt_lane_func.sdc`` and
``constraints/fdt_lane_shift.sdc`` (SS and FF, 5% derates, 25 ps and 8 ps
uncertainty). Global placement is timed at SS with placement parasitics and
ideal clocks, later stages with a propagated clock, and the routed stages
with extracted parasitics read back for each corner. Hold is the worse of SS
and FF.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - util (%)
     - cells (um2)
     - DRC
   * - global placement
     - 6.2
     - 0
     - ideal
     - 51.5
     - 5,143.8
     -
   * - clock tree
     - 7.4
     - 0
     - 10.0
     - 52.3
     - 5,360.8
     -
   * - global route
     - -31.9
     - -101.4
     - 0.1
     - 52.3
     - 5,360.8
     -
   * - routed, after ECO
     - 24.1
     - 0
     - 13.3
     - 52.8
     - 5,514.7
     - 0

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - routed lane
     - value
   * - clock insertion at SS, early to late derated
     - 208.0 to 270.1 ps
   * - clock skew at SS, registers and memory clock pins
     - 62.1 ps
   * - shift mode at 5 ns, setup and hold
     - 2,744.5 ps and 13.3 ps
   * - hold buffers
     - 4,476 cells, 275.1 um2 (5.0% of cell area)
   * - global route overflow
     - none left (one gcell edge at its adjusted capacity)
   * - antenna violations
     - 0
   * - SLVT cells
     - 1,612 of 37,978 (4.2%)
   * - equivalence with the RTL, ``scan_en`` at 0
     - proved for the placed and the routed netlist

The sign-off command's checks placement, macros, grid, routing, electrical,
slack and clocks passed on this routed lane (antenna does not apply to the
kit). Its setup slack is 9.8 ps under the flow's, and its hold slack agrees
within 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - sign-off figure
     - value
   * - setup slack, func at SS
     - 33.9 ps
   * - hold slack, func and shift at FF
     - 13.2 ps
   * - setup slack, shift at SS
     - 2,756 ps
   * - clock latency at SS (mean arrival)
     - 241 ps
   * - clock skew
     - 15.5 ps
   * - clock slew
     - 26.5 ps
   * - port skew
     - 9.0 ps
   * - utilization
     - 52.8%
   * - router violations
     - 0

The routed cell area came out at 1.16 times the synthesized area with scan,
against the 1.25 planned, so utilization is 52.8% and not 54%. We keep the
planned factor until the RTL is frozen, since the standard-cell area has
already moved by 16% between two syntheses.

Global placement meets the period in this run, with ``u_builder.b3_part``
the worst endpoint (6.2 ps). With the weakest cells still allowed it missed
by 6.0 ps at ``u_variance.g_root[0].u_sqrt.rest`` (from
``u_variance.sum_squared``). Earlier netlists missed by up to 32.6 ps from
``u_builder.b2_group`` to ``u_builder.b3_part`` and into
``u_variance.piece_product``, and the slack there moved by tens of
picoseconds with the power grid alone. Repair after the clock tree closed all
of them. The routed figures rest on
typical-only memory views derated by 10%, so they are estimates.

The memory clock buffer sets where the memories fall in the spread of
arrivals. A BUFx12f put them about 40 ps ahead of the registers on the routed
lane (skew 59.4 ps). With a BUFx8 the latest sink is a memory clock pin
(270.1 ps) and the earliest a register (208.0 ps).

Barring the weakest cells from repair doubled the hold-buffer area (134.5 to
275.1 um2), because the smallest delay cells are gone too. It stays under the
10% limit.

Not done
--------

- The other sign-off checks on the routed lane (function, logic, power, ir,
  drc, lvs and the constraint checks), and its early run.
- Static IR drop with the workload's activity.

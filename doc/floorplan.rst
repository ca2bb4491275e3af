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
synthesis. The netlist in use holds 31,386 cells, 8,252 of them registers,
and 13,241.8 um2 of area with the memories. The figure is recorded again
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
     - 4,208.4 um2
     - 13,241.8 less the memories
   * - scan, 8,252 x (1.35 - 1.08) x 0.27
     - 601.6 um2
     - SDFHx1 over DFFHQNx1
   * - routed cells, 1.16 x (4,208.4 + 601.6)
     - 5,579.6 um2
     - measured growth to routing
   * - core, (9,033.4 + 5,579.6) / 0.54
     - 27,061 um2
     - 54% utilization
   * - core width, sqrt(27,061 / 1.75) on a 0.432 um grid
     - 124.416 um
     - sites and M5 tracks
   * - core height, on a 2.16 um grid (eight rows)
     - 218.16 um
     -
   * - die, core plus 0.432 um and 1.08 um margins
     - 125.280 x 220.32 um
     - abstract size

The growth factor from the synthesized netlist with scan to the routed cells
is the one measured on the previous routed lane, 5,514.7 um2 over 4,752.8 um2,
or 1.16. The plan had estimated 1.25, and that lane came out at 52.8% instead
of 54%. The target is the utilization, so the measured factor now sets the
outline. It has to be measured again if the timing margin changes much, since
repair and hold buffering make up most of the growth.

The margins keep the outer rails and their vias inside the die. Utilization
counts cells, taps and memories over the core, and leaves out filler and
decap cells. The flow computes the core's area from the die outline clipped
to the core box, so an L-shaped core is counted without its notch.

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
     - 0.432, 172.416
   * - ``u_integral_mem.u_top_high``
     - 64x256
     - MY
     - 0.432, 124.656
   * - ``u_integral_mem.u_bottom_low``
     - 64x256
     - R0
     - 91.584, 172.416
   * - ``u_integral_mem.u_bottom_high``
     - 64x256
     - R0
     - 91.584, 124.656
   * - ``u_cascade_mem.u_low``
     - 256x128
     - MY
     - 0.432, 1.104
   * - ``u_cascade_mem.u_high``
     - 256x128
     - R0
     - 108.096, 1.104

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
- The two stacks leave 39.6 um of rows between them at each side, and the
  middle strip is 57.9 um wide.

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
     - 34.68 to 60.23
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in*``
     - 7
     - 60.23 to 61.60
   * - ``clk``
     - 1
     - 62.60
   * - ``scan_out*``
     - 4
     - 63.60 to 64.21
   * - ``hit_*``
     - 34
     - 64.21 to 69.40
   * - ``csc_*``
     - 139
     - 69.40 to 90.58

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
  near the pins. The chains are 2,063 registers long each.
- ``scan_en`` drives a buffer tree of fanout 24 built by location (359
  buffers in two levels). Timing repair later rebuilds it.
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

Since release 2.0 each memory wrapper clocks its macro through a clock gate
opened by the memory's enable (``doc/power.rst`` gives the reason). The
gate's clock pin leaves the net instead of the memory's, and after the tree
the gate itself takes the place of that buffer, resized to an ICGx4 and
placed at the same spot beside the pin. The gate's output net carries only
the memory clock pin.

- Clock wires are estimated with M5's resistance (``set_wire_rc -clock``),
  not the platform's 51 ohm/um.
- LVT buffers BUFx4, BUFx8 and BUFx12f, a BUFx16f at the root, sink clusters
  of 20 within 40 um.
- Routing of clock nets from M4 to M6.

Flow library
------------

The stage scripts and ``flow/lib`` serve the lane and the top alike. Some
behaviour matters to both levels:

- ``read_kit`` and the picture script also read a hardened partition's LEF
  (``lane_lef``) and its Liberty for the corner in use (``lane_liberty``,
  one file a corner), where a block's ``setup.tcl`` sets them. A partition
  LEF that draws a signal pin twice is refused. The router reaches one of
  the two shapes, and extraction then finds wire that ends at no pin. A
  stand-in lane abstract with two ``scan_en`` pins caused exactly that on
  four ``scan_en`` nets of the top.
- The scan swap rebuilds each register under its own name, and a register
  that was in a fence group or region is put back into it.
- Utilization is taken over the die outline clipped to the core box, so an
  L-shaped core counts without its notch. For the rectangular lane this is
  the core box itself.
- The ECO records every net's pins before its repairs and destroys the
  wires of the nets whose pins changed or moved before it reroutes them,
  so that no old wire is left ending at nothing. On the lane the router's
  incremental global route had already taken such wires off (555 nets), and
  none were left to destroy.
- Buffers that the flow creates take names apart from their nets
  (``clkbuf_memory_<N>`` drives ``clknet_memory_<N>``). A netlist in which
  a cell and a wire share a name is refused by some readers, and the
  sign-off command's netlist checks stopped on it.
- Every threshold flavor gets its own filler and decap cells, since each
  flavor has its own implant.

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

``scripts/check_lane.tcl`` holds the finished lane to the two targets that
the sign-off command does not measure. ``make check-lane BLOCK=fdt_lane``
runs it and then the floorplan check on ``6_final``. It fails when:

- SLVT cells are more than 32% of the cells (taps, fill and decaps are not
  counted)
- the hold buffers, which the hold repair names ``hold<N>``, take 10% of the
  cell area or more

It was seen to fail on two copies of the routed DEF, one with every cell
turned to its SLVT flavor (100%) and one with every buffer, inverter and
delay cell renamed as a hold buffer (13.3%).

``make ci-place BLOCK=fdt_lane`` runs the floorplan, both global placements,
legalization and this check. It fails on check_setup warnings (unconstrained
endpoints, missing delays or clocks), on any constraint that names a missing
object while the SDC is read, on a memory that is not fixed, is off the grid,
leaves the core or overlaps another, and on an unconnected supply pin or
grid. It was seen to fail on an SDC with ``band_valld`` in place of
``band_valid`` and on one without the input delay of ``hit_ready``.
``make check-floorplan BLOCK=fdt_lane`` checks ``ci_place`` by default and
builds it first, so both targets run from a clean build folder.

Scan shift
----------

``make scan-shift BLOCK=fdt_lane`` simulates the routed netlist
(``6_final/final.v``) with the kit's cell models and no specify blocks.
``test_mode`` and ``scan_en`` are held at 1 while random bits are shifted into
all four chains at once for twice the chain length plus 200 cycles. From
the cycle after the chain length on, each ``scan_out`` must give the bit
that entered that many cycles earlier, inverted once per register, since an
SDFH stores its scan input and drives only QN. The chain lengths come from
the stitching step's log, and their sum must equal the scan registers in the
netlist. The kit models name only the R flavor, so the L and SL cells are
simulated with copies of the same models made under ``build/``.

``make scan-shift SCAN_SWAP=1`` runs the same test on a copy of the netlist
with the scan inputs of two registers exchanged. It must fail.

Results
-------

Run of ``make abstract gds BLOCK=fdt_lane THREADS=6`` on the netlist of
31,386 cells (8,252 registers), with ``constraints/fdt_lane_func.sdc`` and
``constraints/fdt_lane_shift.sdc`` (SS and FF, 5% derates, 25 ps and 8 ps
uncertainty). It took about three minutes from the floorplan to the GDS and
the three timing views. Global placement is timed at SS with placement
parasitics and ideal clocks, later stages with a propagated clock, and the
routed stages with extracted parasitics read back for each corner. Hold is
the worse of SS and FF.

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
   * - floorplan
     - -70.9
     - -277.2
     - ideal
     - 52.1
     - 5,021.8
     -
   * - global placement
     - -58.8
     - -348.2
     - ideal
     - 52.7
     - 5,194.3
     -
   * - clock tree
     - 19.5
     - 0
     - 10.0
     - 53.5
     - 5,403.0
     -
   * - global route
     - -15.0
     - -49.5
     - 2.2
     - 53.5
     - 5,403.0
     -
   * - detailed route
     - 23.8
     - 0
     - 7.3
     - 53.7
     - 5,452.1
     - 0
   * - routed, after ECO
     - 23.5
     - 0
     - 13.0
     - 54.1
     - 5,561.5
     - 0

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - routed lane
     - value
   * - clock insertion at SS, early to late derated
     - 208.7 to 271.4 ps
   * - clock skew at SS, registers and memory clock pins
     - 62.7 ps
   * - shift mode at 5 ns, setup and hold
     - 2,471.8 ps and 13.0 ps
   * - hold buffers
     - 4,476 cells, 271.0 um2 (4.9% of cell area)
   * - global route overflow
     - none (4 gcell edges over the adjusted capacity, all with free tracks)
   * - SLVT cells
     - 2,344 of 38,591 (6.1%)
   * - scan chains
     - 4 x 2,063 registers, shift test passed

The routed utilization is 54.1%, so the measured growth factor of 1.16 held
on the new netlist (routed cells 5,561.5 um2 against 5,579.6 planned).
Global placement misses by 58.8 ps before any repair, on the new walker and
variance paths, and the repair after the clock tree closes it.

The sign-off command ran whole on this layout (``signoff run
signoff/fdt_lane.toml -j 6``, 35 minutes). 26 checks passed, and two failed:

- ``gatesim`` fails on the synthesized and on the final netlist alike, from
  every random start and from all ones. The testbench's port check reports
  ``noc_rready is 1 in core reset`` at 1 ns. ``noc_rready`` is a top port
  driven by the top's RTL, which the testbench runs around the lane
  netlists, so the fault lies in the top's reset or in the check and not in
  the lane's layout.
- ``record`` finds no row for the lane in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - sign-off figure
     - value
   * - setup slack, func at SS
     - 35.2 ps
   * - hold slack, func and shift at FF
     - 13.0 ps
   * - setup slack, shift at SS
     - 2,490 ps
   * - clock latency at SS (mean arrival)
     - 236 ps
   * - clock skew
     - 17.3 ps
   * - clock slew
     - 29.0 ps
   * - port skew
     - 11.1 ps
   * - static IR drop, VDD and VSS
     - 0.14% and 0.15%
   * - power on the testbench's workload
     - 51.4 mW
   * - utilization
     - 54.1%
   * - router and deck violations
     - 0

The setup slack at sign-off is 11.7 ps better than the flow's own. Its
``rtl`` check proves all but 18 of 26,128 compare points and covers those
(``g_evaluator[0].u_evaluator.partial[3]``) with 20,000 random cycles. Its
DRC deck ran on 60 of the die's 299 windows. Paths through the memories,
the power and the IR drop rest on typical-only memory views, so they are
estimates.

Not done
--------

- The lane's row in ``runs/signoff.csv``, which a run with ``--record``
  writes.
- The gate-level testbench runs, until the reset fault above is settled.
- Static IR drop with the top's feed points rather than the lane's own M6
  pins.

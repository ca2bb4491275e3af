Integration notes
=================

``fdt_top`` is handed over as one hard block for the SoC. It is an L-shaped
die of 536.112 x 393.120 um with a notch of 214.272 x 136.080 um at its
northeast corner, where the ISP statistics block goes. Inside it are the four
lane placements of ``fdt_lane`` along the south edge and 30 memories. It takes
one clock, ``clk``, forwards the control clock on ``clk_ctl_o``, and is fed
from bumps on M9. The ports and registers are in ``doc/interface.rst``, the
floorplans in ``doc/floorplan.rst`` and ``doc/floorplan_top.rst``, and the
port budgets in ``doc/constraints.rst``.

Figures below come from the release run R18 (``runs/r18_release.rst``), the
build of release 1.1 that was signed off at both levels and from which
``make release`` wrote the views. Release 1.1 adds spare cells to the top
(``doc/floorplan_top.rst``). The ports, pins, outline and lane are those of
release 1.0.1, and so are the lane's views, byte for byte. The top's
netlist, parasitics, timing models, constraints and GDS changed, its
abstract did not.

Release 1.2
~~~~~~~~~~~

Release 1.2 changes one thing at the ports: bits 11:8 of a box record on
``box_data`` carry the track's miss count (``doc/interface.rst``), where
release 1.1 sends 0. Every other bit, the end record, the handshake and every
other port behave as in release 1.1, and the port budgets are unchanged.
The change is a metal-only ECO of the 1.1 top (``doc/eco.rst``): nine spare
cells took the new logic and only wiring on M1 to M7 changed, so the top's
cells, places, pins, outline, clock tree and supply grid are those of
release 1.1, and V7 to M9 and every base layer are the same.

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1
   :widths: 34 16 50

   * - view
     - changed
     - why
   * - assembled GDS of the top
     - yes
     - new wiring on M1 to M7 and V1 to V6
   * - routed netlist, top
     - yes
     - nine spare cells connected, four registers' data nets moved
   * - SPEF, top
     - yes
     - 21 nets rerouted
   * - Liberty, top
     - yes
     - arcs into ``box_data[11:8]``'s registers change; ports and their
       arcs to the outputs are as before
   * - constraints of the top
     - written anew
     - the same constraints, written from the new netlist
   * - LEF abstract, top
     - no
     - pins, outline and obstructions unchanged
   * - every view of the lane
     - no
     - the lane is not touched; its abstract and timing views are held to
       their 1.1 sums before the ECO starts

Release 2.0
~~~~~~~~~~~

Release 2.0 keeps the function of every port and every budget of release
1.2, and takes 13.6% off the workload power by gating each memory's clock
with its enable (``doc/power.rst``). It is a new layout of both levels, so
every view changes. The outline, notch, lane placements and the edge and
layer of every pin are those of release 1.2, but the pin placer orders the
pins within their edge segments from the netlist, which changed: 196 of the
top's 364 pins and 302 of the lane's 317 moved along their edge, by a few
tracks for most of them. An SoC floorplan must take the new top LEF.

.. list-table:: Views of release 2.1 against release 2.0
   :header-rows: 1
   :widths: 34 16 50

   * - view
     - changed
     - why
   * - GDS, netlist, SPEF, Liberty and constraints of the top
     - yes
     - new RTL of the clock and reset unit and the frame controller, new
       layout, reset pins bounded only to the synchronizers
   * - LEF abstract of the top
     - rebuilt
     - from the new layout, not compared with 2.0's
   * - views of the lane
     - no
     - byte for byte those of release 2.0 (R25)

.. list-table:: Views of release 2.0 against release 1.2
   :header-rows: 1
   :widths: 34 16 50

   * - view
     - changed
     - why
   * - GDS, netlists, SPEF, Liberty and constraints of both levels
     - yes
     - new synthesis and layout of both levels
   * - LEF abstracts of the lane and the top
     - yes
     - same size and pin layers, pins moved along their edges, new
       obstructions
   * - lane latency files
     - yes
     - the lane's clock tree was built anew

Outline and notch
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value (um)
   * - bounding box
     - (0, 0) to (536.112, 393.120)
   * - notch
     - (321.840, 257.040) to (536.112, 393.120), 214.272 x 136.080
   * - lane placements, R0, 125.280 x 220.320 each
     - x = 2.592, 137.808, 273.024, 408.240, y = 2.592
   * - signal routing
     - M2 to M7, over the lanes on M7 only
   * - supply mesh
     - M8 and M9 over the whole L

Nothing of ``fdt_top`` lies in the notch. The floorplan check
(``scripts/check_floorplan_top.tcl``) fails on a row, cell, macro, supply
shape or signal wire there, and it passed on the final DEF of R18. The bump
grid leaves the notch out. The top's routing obstructions start 0.5 um inside
the notch edges, and the face-box pins end 0.096 um short of them. The notch
is therefore free on every layer for the ISP statistics block and its wires,
and the face-box link is reached from the notch at its inner corner.

The L itself is closed to the SoC. The top routes signals up to M7 and its
supply mesh on M8 and M9 everywhere, so no SoC wire or strap may cross it.

A LEF abstract describes the block as a rectangle, so the notch must be left
open in its obstructions. The timer's abstract obstructs the whole bounding
box on every layer from M1 to M9, so ``make views`` cuts each obstruction back
to the rectangles that tile the die outline of the final DEF, and the notch is
free in ``fdt_top.lef``.

Pins
----

Pin centres in the top's final DEF. Every signal pin is on one edge of
the L, on a routing track.

.. list-table::
   :header-rows: 1
   :widths: 30 18 8 44

   * - ports
     - edge
     - layer
     - position (um)
   * - ``clk``
     - west
     - M6
     - y = 240.464
   * - ``clk_ctl_o``
     - west
     - M4
     - y = 254.076
   * - ``rst_n``, ``rst_ctl_n``
     - west
     - M4
     - y = 277.212 and 277.308
   * - ``ctl_*`` (65 in, 42 out)
     - west
     - M4
     - y = 277.404 to 287.580
   * - ``noc_*`` (133 in, 42 out)
     - west
     - M4
     - y = 287.676 to 338.940
   * - ``box_data[63:0]``, ``box_valid``
     - notch, west edge
     - M4
     - x = 321.552, y = 258.060 (``box_data[0]``) to 264.204
       (``box_valid``), two tracks apart
   * - ``box_ready``
     - notch, south edge
     - M5
     - x = 322.860, y = 256.752
   * - ``scan_in[3:0]``
     - north
     - M5
     - x = 63.708 to 64.092
   * - ``test_mode``, ``scan_en``
     - north
     - M5
     - x = 208.284 and 216.636
   * - ``scan_out[3:0]``
     - north
     - M5
     - x = 311.484 to 311.772
   * - ``VDD``, ``VSS``
     - over the L
     - M9
     - straps, see below

The clock pin sits at the height of the strip above the lanes, so that the
trunk runs straight east to the four lane clock pins. The hand-placed pins
(``clk`` and the face-box link) are 0.384 um long.

The lane abstract (``fdt_lane.lef``, 125.280 x 220.320 um) has every signal
pin on its north edge on M5, between x = 42.096 and 90.480 um from its origin.
From west to east they are ``band_*``, ``rst_n``, ``test_mode``, ``scan_in``,
``scan_en``, ``clk`` (x = 62.592 um), ``scan_out``, ``hit_*`` and ``csc_*``.
``VDD`` and ``VSS`` are horizontal M6 straps across the whole width, and M1 to
M6 are obstructed over the whole outline. The lane is placed only inside the
top, so the SoC needs it for flat timing and for reading the top's netlist.

Supplies and bumps
------------------

The top's grid (``flow/fdt_top/floorplan.tcl``, settings in
``flow/fdt_top/setup.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps over the top's rows, and over each memory
     - 0.12
     - 10.8 (2.16 over memories)
   * - M6
     - straps over the top's rows
     - 0.288
     - 10.8
   * - M7
     - straps over the whole die, dropping onto the lanes' M6 supply pins
     - 0.544
     - 10.8
   * - M8
     - horizontal mesh, power only
     - 2.0
     - 12.5
   * - M9
     - vertical mesh, power only, fed from the bumps
     - 2.0
     - 12.5

On M8 and M9 the VDD and VSS straps alternate, 6.25 um apart, so each rail has
a strap every 12.5 um. Each rail has a bump on every fourth of its M9 straps
and every 50 um along it:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - rail
     - bump centres (um)
     - count
   * - ``VDD``
     - x = 12.25 + 50 i, y = 12.5 + 50 j
     - 76
   * - ``VSS``
     - x = 6.0 + 50 i, y = 37.5 + 50 j
     - 69

No bump lies in the notch. The sign-off feeds each bump at five points, 3 um
apart along its strap, which ``signoff/fdt_top_power.toml`` lists. The IR-drop
figures below hold for bumps at these points, and a sparser or shifted bump
map needs the IR check run again.

The 3% of static drop allowed on each rail is shared out as 1% in a lane and
2% in the top. The sign-off takes the bumps as ideal sources, so any drop in
the bumps, the package or the SoC's supply above M9 comes on top of the 3%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - run
   * - static drop, top, VDD and VSS (limit 2%)
     - 1.22% and 1.09% (8.5 and 7.6 mV)
     - R24
   * - static drop, lane (limit 1%)
     - 0.164%
     - R24
   * - power of the workload, TT, four lanes included
     - 221.1 mW (release 1.2: 256.3 mW)
     - R24
   * - of which each lane
     - 46.90 mW (release 1.2: 52.05 mW)
     - R24

Release 2.0 gates each memory's clock with its enable, which took 34.9 mW
off the workload power (``doc/power.rst``). The drop fell with it, and the
grid is unchanged.

Every figure in this table is an estimate, because it rests on the memories'
typical-only views and on fixed memory powers (2.5 mW for each
``fakeram7_64x256``, 2.0 mW for each ``fakeram_256x128``, 1.2 mW for each
``fakeram_256x64``).

Clocks
------

``clk`` is the only clock input: 1,188 MHz (841.75 ps) in ``func`` and 200 MHz
in ``shift``. It feeds every register of the top and the lanes, the memories
and the divider for the control clock. The port budgets count from the mean
clock arrival at the registers, not from the pin, so the SoC's registers on
the far side of ``noc_*`` and ``box_*`` must be balanced to that arrival:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - clock arrival after the edge at ``clk``, flat
     - SS
     - FF
   * - top registers, mean
     - 495.0 ps
     - 305.8 ps
   * - control registers (``clk_ctl``), mean
     - 521.1 ps
     - 309.3 ps
   * - latest core sink (limit 595 ps)
     - 515.3 ps
     - 335.8 ps
   * - latest ``clk_ctl`` sink (limit 714 ps)
     - 545.5 ps
     - 326.1 ps

``clk_ctl_o`` forwards the control clock, ``clk`` divided by two (594 MHz), to
the master of the control port. The master must clock its ``ctl_*`` signals
with it, because the two clocks are synchronous and the port has no
synchronizer. The constraints keep each edge at the pin within 84 ps of the
control registers' mean arrival, which is the point that the 670 ps ``ctl_*``
budgets count from. A rising edge of ``clk_ctl`` follows every second rising
edge of ``clk``. The divider is cleared only by a system reset, so
``clk_ctl_o`` keeps running through a reset of either domain alone and is held
low during a system reset. In ``shift`` the divider is bypassed and
``clk_ctl_o`` carries ``clk``.

The top's tree is balanced to the lanes' registers through the lane's mean
register latency, which the lane's abstract writes beside its timing models
(``doc/constraints.rst``).

Resets
------

Both resets are active low and may change at any time. Each is sampled by a
two-register synchronizer and acts two clock edges after its pin, and the
core reset lasts two edges longer than the pin is low. Every register behind
the synchronizers has a synchronous reset, so ``clk`` must run while a reset
is asserted.

Power-up and every system reset:

1. With ``clk`` running, assert ``rst_n`` and ``rst_ctl_n`` together, and
   reset the NoC with them. The divider stops at the third ``clk`` edge at
   which both are 0, with ``clk_ctl_o`` low.
2. Release ``rst_n``. The divider starts at the third ``clk`` edge after the
   release, and the core leaves reset at the fifth.
3. Release ``rst_ctl_n`` at least 16 core cycles after ``rst_n``. The
   control registers clear from the third ``clk_ctl`` edge after the divider
   starts, so the ``ctl_*`` outputs are known from then, and leave reset at
   the third ``clk_ctl`` edge after the release.
4. Write the control registers before the first doorbell, and after
   power-up also the level table, which has no reset, and the cascade
   (``CSC_ADDR``, ``CSC_DATA0`` to ``CSC_DATA3``).

Hold each reset pin 0 at three or more consecutive rising edges of its
clock (``clk_ctl_o`` for ``rst_ctl_n``). The top acts two edges after the
pin, so only a pulse that long puts a partner reset with the same pin out of
reset after the top's reset has acted. A shorter pulse still clears every
register behind its pin, and can be used where no partner is reset with
it. A pulse that spans no rising edge is not a reset of this design. The
interface note gives the edges at which each reset acts, the transfers taken
around them and what a partner sees after a shorter pulse. The SoC may
drive either reset from any source. Inside the top each reaches its
synchronizers within one core cycle.

The control port's master must be reset with ``rst_ctl_n``, held 0 at three
or more ``clk_ctl_o`` edges, or be idle, because a request whose response it
has not taken when the control reset acts is lost. A master reset with a
shorter pulse is not safe: it can have a request taken and lost, or be
offered a response from before its reset. A face-box receiver reset with
``rst_n`` needs three ``clk`` edges as well, or it can be offered a record
that waited before its reset. In a system reset ``rst_ctl_n`` stays 0 at more
than three ``clk_ctl_o`` edges after the divider starts, because of the
release order above.

Either reset may also be used alone. A system reset holds both low together
at three or more consecutive rising edges of ``clk``, with the NoC in reset
at each of them. With fewer, the master can show a burst on ``noc_ar*`` at
the NoC's first edge out of reset after the system reset has cleared its
count, and it stops reading when the burst's beats arrive. Otherwise the low
periods of the two must lie more than one core cycle apart, because both
pins 0 at one ``clk`` edge make a system reset, which clears the NoC master's
count of outstanding bursts:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - Clears the lanes, the tracks, the frame controller, the scheduler and
       the NoC master except its address channel and its count of
       outstanding bursts. A request already on ``noc_ar*`` completes its
       handshake, ``noc_rready`` is 0 during the reset, and afterwards the
       master drains and discards the beats of bursts issued before it, so
       the NoC must keep running through it. The control registers and
       ``clk_ctl_o`` keep running, cascade commits on ``ctl_*`` wait until
       the reset ends, and ``STATUS.CORE_RESET`` reads 1. Interrupt events
       raised before the reset acts, ``FRAME_DONE`` of an end record that
       has moved among them, still reach ``IRQ_STATUS``.
   * - ``rst_ctl_n`` alone
     - Clears ``IRQ_STATUS``, the ``CSC_DATA`` words, a pending doorbell
       and every RW register except the level table. ``STATUS``,
       ``FRAME_STATS``, ``PERF_CYCLES`` and ``PERF_SLOTS`` come from the core
       and keep their values, ``PENDING`` aside. A running frame finishes
       with the settings it copied, and the core ignores the control
       registers while it sees the control domain in reset. A commit that
       waits for the core is dropped: the word is not written and the write
       gets no response. One that the core takes before it sees the reset is
       written whole.

No port accepts a transfer while the logic behind it is in reset: the ready
outputs of ``ctl_*`` and ``noc_r*`` are 0, and ``box_valid`` is 0. The
specification gives the full rules.

NoC port
--------

The AXI4 read master drives ARADDR, ARLEN, ARVALID and RREADY only. The
integration ties ARSIZE to 3'b100, ARBURST to INCR, ARID to 0, ARLOCK to 0,
ARCACHE to 4'b0011, ARPROT to 3'b000 and ARQOS to 0. The master keeps at most
eight bursts outstanding, each of 1 to 3 beats, and never crosses a 4 KB
boundary. It needs read data in order.

Test mode and scan chains
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - ``test_mode``
     - ``scan_en``
     - operation
   * - 0
     - 0
     - functional
   * - 1
     - 1
     - shift at up to 200 MHz on ``clk``
   * - 1
     - 0
     - capture on ``clk``

With ``test_mode`` at 1 the divider is bypassed, so the control registers and
``clk_ctl_o`` run on ``clk``, every clock gate is open and the memories are
disabled. Shift and capture are both timed in the ``shift`` mode at 5 ns.
``test_mode`` must be static in each mode, and ``scan_en`` must be 0 in
``func``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - registers each
     - order
   * - top, ``scan_in[j]`` to ``scan_out[j]``, j = 0 to 3
     - 11,477 (j = 0), 11,478
     - chain ``j`` of lanes 0, 1, 2 and 3, then 3,225 (j = 0) or 3,226 of
       the top's own registers
   * - lane, ``scan_in[j]`` to ``scan_out[j]``, j = 0 to 3
     - 2,063
     - the lane's registers, stitched by location

That is 45,911 scan registers: 12,903 in the top and 8,252 in each lane. The
six reset synchronizer registers and the divider register are not in any
chain. Every scan register drives only its inverted output, so a bit is
inverted once per register. A bit at ``scan_in[j]`` at rising edge k appears
at ``scan_out[j]`` after edge k + L - 1, for a chain of L registers, inverted
on chain 0, whose length is odd, and not on chains 1 to 3.
``make scan-shift BLOCK=fdt_top`` checks this on the routed netlists of R24
for all four chains.

The memories have no built-in self-test and no bypass. While ``test_mode`` is
1 their chip enable is held off, so their outputs keep the last word read,
which a pattern generator must treat as unknown.

Memories and their views
------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - macro
     - count
     - use
     - size (um)
   * - ``fakeram7_64x256``
     - 4 a lane, 2 in the top
     - integral image, track states
     - 33.25 x 46.8
   * - ``fakeram_256x128``
     - 2 a lane
     - cascade
     - 16.72 x 84.0
   * - ``fakeram_256x64``
     - 4 in the top
     - staging
     - 16.72 x 42.0

These are the fakeram models of the ASAP7 platform of OpenROAD-flow-scripts.
They have a LEF and a Liberty view at one typical corner (0.7 V, 25 C) and no
layout, so they are empty cells in the assembled GDS and must be replaced by
real memories of the same footprint and pins. The simulation model of
``fakeram7_64x256`` is the project's own (``sim/macros/``), because the
platform ships no working one.

The constraints derate the memories by 10% instead of 5% at every corner, so a
218 ps read counts as 240 ps at SS. Every figure that rests on these views is
an estimate: setup and hold through the memories, clock skew at their pins,
power, static IR drop and the memories' area. A real memory with a slower
read, other pin capacitances or more power needs the timing, clock and power
checks run again.

Hand-off views
--------------

``make views`` writes every view from the routed databases into
``build/views/``, and ``make check-views`` times the top's abstract, model
and boundary constraints at its ports. Nothing there is committed.
``make release`` runs the whole sign-off flow with the release bars at both
levels and then writes the views, checks them and sets their port slacks
beside flat timing (``make views-compare``), all on the one build. It ends
with ``build/views/RELEASE.txt``, which names the commit, the run and each
level's verdict and lists the views with their sizes and SHA-256 sums. The
views handed over are those of a release run whose record says ``release
passes``.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - view
     - file in ``build/views/``
     - notes
   * - assembled GDS of the top, lanes merged
     - ``fdt_top.gds``
     - memory cells empty
   * - LEF abstract, lane
     - ``fdt_lane.lef``
     - copied from the lane's abstract
   * - LEF abstract, top
     - ``fdt_top.lef``
     - obstructions cut back to the L, notch free
   * - Liberty, lane
     - ``fdt_lane_SS.lib``, ``fdt_lane_TT.lib``, ``fdt_lane_FF.lib``
     - one session a corner
   * - clock latency, lane
     - ``fdt_lane_SS.latency``, ``fdt_lane_TT.latency``, ``fdt_lane_FF.latency``
     - mean register latency by pin slew
   * - Liberty, top
     - ``fdt_top_SS.lib``, ``fdt_top_TT.lib``, ``fdt_top_FF.lib``
     - one session a corner, lanes as their models
   * - routed netlist, lane
     - ``fdt_lane.v``, ``fdt_lane_power.v``
     - without and with supplies
   * - routed netlist, top
     - ``fdt_top.v``, ``fdt_top_power.v``
     - without and with supplies
   * - SPEF, lane
     - ``fdt_lane_SS.spef``, ``fdt_lane_TT.spef``, ``fdt_lane_FF.spef``
     - one file a corner
   * - SPEF, top
     - ``fdt_top_SS.spef``, ``fdt_top_TT.spef``, ``fdt_top_FF.spef``
     - one file a corner
   * - constraints of the top
     - ``fdt_top_func.sdc``, ``fdt_top_shift.sdc``
     - written by the timer, reference registers named
   * - boundary constraints of the top
     - ``fdt_top_SS.sdc``, ``fdt_top_TT.sdc``, ``fdt_top_FF.sdc``
     - ports only, references as numbers
   * - list of the views
     - ``MANIFEST.txt``
     - size and SHA-256 of each file

The written functional constraints name internal pins: ``clk_ctl`` is
generated on the bypass cell's output, and each budget counts from a register
near the mean clock arrival. A timer that reads only the abstract cannot take
them, so each model session also writes a boundary form that names ports
only. In it each reference becomes a clock latency, ``clk_ctl`` is moved
onto the ``clk`` port with false paths between the two, and derates and
checks on inner cells are left out. The false paths would hide a
port-to-port path that changes domain inside the top; the top has none.

The latency is taken from a flat session of both levels at the same corner
(``VIEW=reference``, ``build/views_work/fdt_top_reference_CORNER.txt``).
There the constraints pick the register nearest the mean arrival of the
registers of both levels, as flat timing does, and each budget gets that
register's early or late arrival less the clock pessimism that the timer
removes on the path shared by the reference and the port's worst path. The
session of the top alone cannot give either figure, because it has no lane
registers and the model has no common clock path.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's abstract, timing model and boundary constraints, timed at the
top's ports, against flat timing of both levels' routed netlists with their
parasitics, ``func`` mode, on the release 1.2 layout, views rebuilt by
``make hand-off``. Slacks are the worst of each port group in ps, and the
difference is the view's slack less the flat one, so a positive difference
is optimism of the view.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - ports
     - corner
     - setup, views / flat
     - difference
     - hold, views / flat
     - difference
   * - ``noc_*`` in
     - SS
     - 37.1 / 37.1
     - +0.0
     - 57.5 / 57.5
     - +0.0
   * - ``noc_*`` out
     - SS
     - 97.4 / 98.0
     - -0.6
     - 41.5 / 41.5
     - +0.0
   * - ``box_*`` in
     - SS
     - 15.7 / 15.7
     - +0.0
     - 73.9 / 73.9
     - +0.0
   * - ``box_*`` out
     - SS
     - 238.5 / 239.2
     - -0.7
     - 54.3 / 54.3
     - +0.0
   * - ``ctl_*`` in
     - SS
     - 421.7 / 421.7
     - +0.0
     - 85.2 / 84.3
     - +0.9
   * - ``ctl_*`` out
     - SS
     - 539.8 / 540.7
     - -0.9
     - 146.4 / 146.4
     - +0.0
   * - ``noc_*`` in
     - FF
     - 181.0 / 180.9
     - +0.1
     - 32.6 / 32.7
     - -0.1
   * - ``noc_*`` out
     - FF
     - 243.3 / 243.7
     - -0.4
     - 2.1 / 2.0
     - +0.1
   * - ``box_*`` in
     - FF
     - 240.3 / 240.2
     - +0.1
     - 40.4 / 40.5
     - -0.1
   * - ``box_*`` out
     - FF
     - 390.8 / 391.3
     - -0.5
     - 4.8 / 4.8
     - +0.0
   * - ``ctl_*`` in
     - FF
     - 705.2 / 705.1
     - +0.1
     - 32.2 / 31.1
     - +1.1
   * - ``ctl_*`` out
     - FF
     - 772.4 / 773.0
     - -0.6
     - 70.3 / 70.2
     - +0.1

On release 2.1's layout (R25) the views are at most 2.3 ps optimistic at
SS, where flat timing leaves more than 20 ps, and 0.1 ps at FF, and the
smallest view slack is hold of the ``box_*`` outputs at FF, +5.1 ps (flat
+5.0 ps). On release 1.2's layout, in the table above, the views are at
most 1.1 ps optimistic (hold of the ``ctl_*`` inputs at FF, where 31.1 ps
are left) and at most 0.1 ps on the ``noc_*`` and
``box_*`` outputs at FF, where flat timing leaves 2.0 and 4.8 ps.
``make views-compare`` fails if a view meets where flat timing misses, or is
more than 2 ps optimistic where less than 20 ps are left flat. ``scan_out``
is within 0.8 ps, the resets are checked for setup only and the scan inputs
are not timed in ``func``. The model has no arc to ``clk_ctl_o``, which flat
timing gives +38.1 and +7.5 ps at SS and +48.1 and +41.3 ps at FF. The TT
model is not compared, since flat timing runs at SS and FF only.

Before the reference latencies came from the flat session, each budget
counted from the written reference register (a top register picked at SS)
at its arrival at the corner. On the same layout the views were then 6.5
and 6.4 ps optimistic on hold of the ``noc_*`` and ``box_*`` outputs at FF
and 14.8 ps on setup of the inputs at FF. That reference arrives 304.6 ps
late at FF against 319.3 ps for the flat one
(``u_lane3/u_builder.b1_row[8]``), and flat timing credits 8.3 ps of
common clock path that the model cannot. The spare registers moved the
top's registers earlier against the lanes' (``doc/floorplan_top.rst``),
which widened that gap. R16, from before the spares, shows the same
pattern with 1.7 ps.

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
Each Liberty model is written in a session that loads only its own corner. The
top's constraints in ``constraints/`` call the sign-off's clock-arrival
procedures. The written SDC has the reference register of every port budget
resolved on the routed layout, so it reads in any timer without them.

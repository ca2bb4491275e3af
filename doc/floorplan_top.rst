Top floorplan
=============

The top, ``fdt_top``, is an L-shaped die. The ISP statistics block takes the
notch at the northeast corner. The four lane placements stand in one row
along the south edge, all in orientation R0, and the top's own logic and six
memories fill a block in the west arm and a strip between lanes 2 and 3 and
the notch. Every size below is computed by ``flow/fdt_top/floorplan.tcl``
from the lane abstract's outline and the settings in
``flow/fdt_top/setup.tcl``, so a new lane outline moves the whole floorplan
with it.

Outline
-------

The lane outline is 131.328 x 231.120 um, the core that the lane's setup
derives from its first synthesis (130.464 x 228.960 um) plus its margins. We
keep 2.592 um (six sites) between the die edge and the lane row on the
south, west and east, and channels of 9.936 um (23 sites) between lanes.

- Width: 2 x 2.592 + 4 x 131.328 + 3 x 9.936 = 560.304 um, on the 0.432 um
  grid of sites and M5 tracks.
- Height: the notch takes 35% of the height, so its lower edge sits at
  0.65 H. Above the lanes (top edge at 233.712 um) the rows are cut for
  2.16 um, and the strip must then still hold 30 um of rows. That gives
  H >= (233.712 + 2.16 + 30) / 0.65 = 409.03 um, and 410.400 um on the
  2.16 um grid of eight rows. Rounded down to that grid, 35% of it is
  142.560 um, which leaves 31.968 um of rows in the strip. Had the rounding
  left less than 30 um, the height would grow a grid step at a time.
- Notch: 40% of the width, rounded down to its grid, is 223.776 um. The
  inner corner is at (336.528, 267.840).

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die, bounding box
     - 560.304 x 410.400 um
   * - notch
     - 223.776 x 142.560 um (39.9% x 34.7%), corner at (336.528, 267.840)
   * - core
     - the L itself, 198,047 um2
   * - lanes
     - x = 2.592, 143.856, 285.120, 426.384 um, y = 2.592 um, R0
   * - channels
     - 9.936 um
   * - strip, lane top to notch
     - 34.128 um, of which 31.968 um are rows
   * - lanes under the notch
     - lane 3 wholly, lane 2 for 79.9 of its 131.3 um
   * - utilization
     - 65.7% of the core at the floorplan, 65.9% after placement (lanes,
       memories, cells and taps)

The die and the core are both the L-shaped polygon, so no row exists in the
notch. A hard placement blockage covers the notch as well, and routing
blockages on every layer start 0.5 um inside it, so that the rails of the
strip's top row keep their outer halves. The grid drops a rail that would
lie on the notch's lower edge, so the strip's top row stops at the inner
corner.

The lanes take 61% of the core. The rest, about 70,700 um2 less the
channels, holds the top's 16,000 cells and six memories, so the top's own
density is low by construction. The room carries the link registers, the
clock trunk, the hold buffers and the strip's routing.

Lanes and channels
------------------

Each lane is found by its instance name and placed from the abstract's size.
The channels carry nothing. They have hard placement blockages, and rows
shorter than two channel widths are dropped, so no row is left there without
a tap. Rows are cut 2.16 um around every macro.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - use
     - macro
     - place
   * - staging
     - 4 x ``fakeram_256x64``
     - two columns of two, 17.28 um from the west edge next to the NoC pins,
       with their pin edges facing a 17.28 um channel between the columns
   * - tracks
     - 2 x ``fakeram7_64x256``
     - stacked against the notch's west edge, 4.32 um from it and 21.6 um
       above the inner corner, pins facing west into the tracker logic

Memories are found by their master, in name order, and need no instance
path.

Link registers
--------------

Each lane's link registers sit in an exclusive fence right above its pins.
The fence is 12.96 um high, starts 2.16 um above the lane and spans the
lane's pin row with 2.16 um to spare on each side. The registers are found by query. A
lane input is traced back through buffers to the register that drives it,
and a lane output forward through at most two gates (a reset or enable
gate) to the registers that take it. Every hop between the top and a lane is
then a short vertical wire, the same for all four lanes.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 20 10 40

   * - ports
     - edge
     - layer
     - place
   * - ``clk``
     - west
     - M6
     - y = 251.280 um, the first M6 track clear of the straps above the
       middle of the strip
   * - ``rst_n``, ``rst_ctl_n``, ``clk_ctl_o``, ``ctl_*``
     - west
     - M4
     - from 2 um above the clock pin, the lower 30% of the rest of the edge
   * - ``noc_*``
     - west
     - M4
     - the upper 70%, beside the staging memories
   * - ``box_valid``, ``box_data``
     - notch, west edge
     - M4
     - from 1 um above the inner corner, two tracks apart
   * - ``box_ready``
     - notch, south edge
     - M5
     - 1 um east of the inner corner
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - M5
     - between 10 um from the west corner and 10 um from the notch

The router takes the notch for an obstruction and marks any shape that
touches it, so the face-box pins end 0.096 um short of the notch edges. The
pins placed by hand are 0.384 um long and sit on their layer's tracks. The
core's M5 straps are set off so that none falls within 5 um of the notch's
west edge, where their via stacks would crowd the face-box pins.

Signals route on M2 to M7. The lane abstract blocks M1 to M6, so the top
crosses a lane only on M7.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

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
     - 10.8 (5.4 over memories)
   * - M6
     - straps over the top's rows
     - 0.288
     - 10.8
   * - M7
     - straps over the whole die, lanes included
     - 0.544
     - 21.6
   * - M8
     - mesh
     - 1.6
     - 25
   * - M9
     - mesh, fed from the bumps
     - 1.6
     - 25

The M7 straps pass over the lanes and drop onto the lanes' M6 supply pins
through a macro grid that has only that connection. Each memory gets M5
straps that pick up its M4 supply bars. The vias between M6 and M7 use a cut
pitch of 0.34 x 0.08 um, and those between M8 and M9 one of 0.114 um,
because the default via arrays break the via spacing rules above M6.

Each rail has a bump on every second of its M9 straps (50 um apart) and
every 50 um along the strap. The VSS bumps sit 12.5 um east of and 25 um
above the VDD bumps, and none lies in the notch. A bump feeds its strap at
five points, 3 um apart, under the pad. That is 76 VDD and 81 VSS bumps. The
floorplan writes them to ``build/fdt_top/2_floorplan/bumps.toml`` as lines
for the ``[power]`` table of the sign-off configuration::

    sources.VDD = [
      ["M9", 18.500, 6.500],
      ...
    ]

Static IR drop has not been run on this grid yet.

Clock tree
----------

The core clock enters at the west edge at the height of the strip and runs
east along it as a trunk of BUFx24 LVT buffers, one every 150 um, to a
centre buffer between lanes 1 and 2. There the trunk splits into two equal
branches, each with a buffer midway between its two lanes, and each branch
ends in two equal taps straight above the lane clock pins. Every lane thus
sees the same cells and the same length of wire, whatever the wire model
says, and the near lanes are as late as the far ones by construction. The
trunk nets carry wires of double width and spacing on M6, and the tree
builder is given M6's resistance for clock wires.

- Lanes. After the tree is built, a lane pin that still arrives more than
  10 ps before the latest one is padded with buffers in front of it. In the
  trial below none needed a pad.
- Registers. All of the top's registers hang on one register tree whose
  root is a tap on the trunk. The tap is padded until the registers' mean
  arrival matches the lane pin arrival plus the lane's own latency, which is
  read from the clock tree path in the lane's slow view (240 ps in the
  placeholder views).
- Memories. Their clock pins leave the clock net while the tree is built.
  Each then gets a buffer of its own beside the macro, of the same cell as
  the nearest leaf buffer and fed from the net above that leaf, so the pin
  lands level with the registers.
- Control clock. The divider register and the bypass mux's clock input
  take an early tap of their own, so that ``clk_ctl``'s tree behind the mux
  can end near the core registers. The mux is given the x2 drive of its kit
  cell, since it drives the control tree's root and the ``clk_ctl_o`` pin.
  The divider register is a clock source and is left out of the core skew.
- The trunk, taps, pads and memory clock buffers are kept as built by the
  repairs that follow, which would otherwise resize them and undo the
  balance.

The clock-closure record (``scripts/clock_closure_top.tcl``, one corner a
session) lists each lane placement and each top memory with its insertion
delay, its offset from the top registers' mean, its worst hold slack and the
hold-buffer area in front of it. It fails when the flat insertion delay
passes 595 ps (714 ps on ``clk_ctl``), when the skew over the core
registers, the memory clock pins and the lane registers passes 100 ps, when
a lane or memory misses hold, or when hold buffers take 10% of the cell
area. A lane's registers are taken at its pin arrival plus its latency,
which is an estimate until flat timing with the lane's own parasitics is
run.

Checks
------

``scripts/check_floorplan_top.tcl`` reads a DEF of the top and the flow's
settings and fails on any of:

- a die that is not an L with the notch at the northeast corner, or a notch
  more than a grid step away from 40% of the width and 35% of the height
- a row, cell, macro, supply shape or signal wire in the notch
- lanes missing, not R0, not fixed, not in one row on the south edge, lanes
  0 and 1 reaching under the notch, lane 3 not wholly under it, or less than
  half of lane 2 under it
- a channel over 12 um, or a strip under 30 um
- macros outside the die, loose or overlapping, staging memories away from
  the west arm, or tracker memories away from the notch's west edge
- a lane without its link register fence, or a placed link register outside
  it
- ``clk``, ``noc_`` or ``ctl_`` pins off the west edge, the clock pin below
  the lanes' top or above the notch, ``box_`` pins more than 0.096 um from a
  notch edge or beyond 30 um of the inner corner, or scan pins off the north
  edge
- a signal pin or routing setting above M7, or a lane abstract that leaves
  M1 to M6 open or blocks M7

On a routed DEF it also fails on any signal wire above M7, in the notch, or
over a lane on a layer other than M7 (short of the pin row at the lane's
north edge).

It was run on the floorplan, placed, clock-tree and routed DEFs of the trial
below and passed. It was also run on a copy of the placed DEF with three
faults put in by hand (lane 1 moved 4 um east, the clock pin moved to
y = 100 um, one cell moved into the notch) and failed with exactly those
three findings, and on a copy of the routed DEF with one segment moved to
M8 and one M4 segment moved over lane 1, and failed with those two. A
missing DEF or lane abstract also fails. The clock-closure check failed as
it should on the placed database, which has no tree yet.

Trial run
---------

The flow was run through detailed routing on a stand-in top netlist with the
specified ports, memories and link registers (15,145 cells, 4,683 registers
after synthesis), against the top's functional and shift constraints, with a
placeholder lane abstract of the lane's present outline whose timing views
put the lane's registers 240 ps behind its clock pin. Its figures rest on
that abstract and on the memories' typical-only views, so they are
estimates, and they will move once the top's RTL and the routed lane exist.

.. list-table:: Trial of the top flow, slow corner unless named
   :header-rows: 1
   :widths: 55 45

   * - figure
     - value
   * - global placement, setup WNS / TNS
     - +11.8 ps / 0 ps
   * - global placement, final overflow
     - 0.098
   * - clock tree stage, setup WNS / TNS (slow and fast loaded)
     - -66.4 ps / -1,051.2 ps
   * - clock tree stage, hold WNS (slow and fast loaded)
     - +10.2 ps, shift mode -5.9 ps
   * - lane clock pins
     - 293.0 to 294.3 ps, fast corner 204.3 to 205.4 ps
   * - flat insertion delay, latest sink
     - 565.1 ps (limit 595)
   * - flat skew, core registers, memories and lane registers
     - 56.1 ps, fast corner 48.0 ps (limit 100)
   * - memory clock pins
     - 19 to 52 ps after the registers' mean
   * - ``clk_ctl`` insertion delay
     - 645.7 ps (limit 714), its registers 129 ps after the core registers
   * - worst hold at a lane or memory
     - +28.7 ps, fast corner +1.0 ps
   * - hold buffers
     - 67.3 um2, 2.2% of the cell area
   * - detailed route
     - 0 violations, 410,652 um of signal wire, none in the notch, none
       above M7, none over a lane

What the trial leaves open:

- The control registers end 129 ps after the core registers, because the
  tree behind the bypass mux is longer than the core tree's share. Setup
  from the control registers into the core registers loses that time, and
  these paths make the clock stage's setup miss.
- Shift mode misses hold by 5.9 ps after the clock stage's repair.
- Extraction after the detailed route stopped on four scan-enable nets whose
  metal reaches no pin, so the routed design has no parasitics and the ECO
  was not run.
- Static IR drop and sign-off were not run. Hold inside the lanes and the
  lanes' own skew are not in these figures.

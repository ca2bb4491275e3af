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

The lane outline comes from the lane's abstract, at present 125.280 x
220.320 um. We keep 2.592 um (six sites) between the die edge and the lane
row on the south, west and east, and channels of 9.936 um (23 sites)
between lanes.

- Width: 2 x 2.592 + 4 x 125.280 + 3 x 9.936 = 536.112 um, on the 0.432 um
  grid of sites and M5 tracks.
- Height: the notch takes 35% of the height, so its lower edge sits at
  0.65 H. Above the lanes (top edge at 222.912 um) the rows are cut for
  2.16 um, and the strip must then still hold 30 um of rows. That gives
  H >= (222.912 + 2.16 + 30) / 0.65 = 392.42 um, and 393.120 um on the
  2.16 um grid of eight rows. Rounded down to that grid, 35% of it is
  136.080 um, which leaves 31.968 um of rows in the strip. Had the rounding
  left less than 30 um, the height would grow a grid step at a time.
- Notch: 40% of the width, rounded down to its grid, is 214.272 um. The
  inner corner is at (321.840, 257.040).

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die, bounding box
     - 536.112 x 393.120 um
   * - notch
     - 214.272 x 136.080 um (40.0% x 34.6%), corner at (321.840, 257.040)
   * - lanes
     - x = 2.592, 137.808, 273.024, 408.240 um, y = 2.592 um, R0
   * - channels
     - 9.936 um
   * - strip, lane top to notch
     - 34.128 um, of which 31.968 um are rows
   * - lanes under the notch
     - lane 3 wholly, lane 2 for 76.5 of its 125.3 um

The die and the core are both the L-shaped polygon, so no row exists in the
notch. A hard placement blockage covers the notch as well, and routing
blockages on every layer start 0.5 um inside it, so that the rails of the
strip's top row keep their outer halves. The grid drops a rail that would
lie on the notch's lower edge, so the strip's top row stops at the inner
corner.

The core is the L itself, 181,598 um2, and the lanes take 61% of it. The
rest, about 71,200 um2 less the channels, holds the top's 43,400 cells
(7,900 um2 after placement) and six memories, so the top's own density is
low by construction. The room carries the link registers, the clock trunk,
the hold buffers and the strip's routing. Lanes, memories, cells and taps
come to 68.5% of the core after placement.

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
     - one row 4.32 um above the link register fences, in two pairs whose
       pin edges face a 17.28 um channel, ending 8.64 um west of the tracker
       memories (x = 165.5 to 275.6 um, y = 242.352 um)
   * - tracks
     - 2 x ``fakeram7_64x256``
     - stacked against the notch's west edge, 4.32 um from it, starting
       21.6 um above the inner corner or above the staging row's halo,
       whichever is higher, pins facing west into the tracker logic

Both staging banks are read by the link registers of all four lanes, and
the read data crosses to them in one cycle after the 240 ps derated read.
With the staging memories beside the NoC pins, as first planned, the read
to lane 3 crossed about 500 um and placement missed setup by 132 ps on
these paths. Above the middle of the lane row the farthest lane is about
250 um away, and the NoC side has a register (``beat_data``) between the
port and the memory, so its longer wire costs nothing at the port.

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
     - y = 240.464 um, the first M6 track clear of the straps above the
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
     - 10.8 (2.16 over memories)
   * - M6
     - straps over the top's rows
     - 0.288
     - 10.8
   * - M7
     - straps over the whole die, lanes included
     - 0.544
     - 10.8
   * - M8
     - mesh
     - 2.0
     - 12.5
   * - M9
     - mesh, fed from the bumps
     - 2.0
     - 12.5

The M7 straps pass over the lanes and drop onto the lanes' M6 supply pins
through a macro grid that has only that connection. Each memory gets M5
straps that pick up its M4 supply bars. The vias between M6 and M7 use a cut
pitch of 0.34 x 0.08 um, and those between M8 and M9 one of 0.114 um,
because the default via arrays break the via spacing rules above M6.

M8 and M9 carry power only, so their straps take the kit's widest wire,
and M7 takes its widest too. The first grid had M7 straps every 21.6 um, M8
and M9 straps of 1.6 um every 25 um and memory M5 straps every 5.4 um. On it
the static drop reached 3.25% on VDD and 3.18% on VSS (R09), 22.8 mV at a
staging memory with 12 to 15 mV over the cells around it, although a bump
lay 15 um away. The drop grew across the mesh and through the few M5 straps
over each memory, so both were made denser.

Each rail has a bump on every fourth of its M9 straps (50 um apart) and
every 50 um along the strap. The VSS bumps sit 6.25 um west of and 25 um
above the VDD bumps, and none lies in the notch. A bump feeds its strap at
five points, 3 um apart, under the pad. That is 76 VDD and 69 VSS bumps. The
floorplan writes them to ``build/fdt_top/2_floorplan/bumps.toml`` as lines
for the ``[power]`` table of the sign-off configuration::

    sources.VDD = [
      ["M9", 12.250, 6.500],
      ...
    ]

Sign-off's static IR drop on this grid is 1.20% on VDD and 1.37% on VSS
against the top's 2% (R11, layout of 09667f7).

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

Below the trunk the tree has five taps, each a ``BUFx12f`` with a tree of
its own, so that every group of sinks can be padded apart from the others:

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - tap
     - fed from
     - sinks
   * - ``clock_tap_registers``
     - trunk, above the registers' mean position
     - the core registers outside clock gates
   * - ``clock_tap_gates``
     - trunk, beside the register tap
     - the 73 core clock gates
   * - ``clock_tap_divider``
     - trunk, 12 um west of the register tap
     - the divider register, and the mux's ``clk`` input through its pads
   * - ``clock_tap_control``
     - bypass mux
     - the control registers outside clock gates
   * - ``clock_tap_control_gates``
     - bypass mux
     - the 72 control clock gates

- Lanes. After the trees are built, a lane pin that still arrives more than
  10 ps before the latest one is padded with buffers in front of it.
- Registers. Each tap is padded until the mean arrival of its registers
  matches the lane pin arrival plus the lane's own latency, which is read
  from the clock tree path in the lane's slow view (242.9 ps now). The tree
  builder does not balance a clock gate against the registers beside it. On
  one tree the registers behind the gates came out about 150 ps after the
  others, so the gates have taps of their own.
- Control clock. The divider, its inverter and the mux are moved beside
  their tap, which hangs on the trunk next to the register tap, so that the
  control and core trees share the trunk's wire and part only in cells.
  Fed from the trunk where they happened to be placed, the control
  registers ended about 130 ps after the core registers, and
  control-to-core paths missed setup. Fed from the clock port ahead of the
  trunk, with pads behind the mux to catch up at SS, they came 94 ps
  before the core registers at FF, because the core path is mostly trunk
  wire, which is as slow at FF as at SS, and the control path mostly cells.
  Hold repair then padded the control-to-core paths with up to 150 ps,
  which cost them 59 ps of setup on a trial layout. Now the two means are
  524 and 498 ps at SS and 311 and 312 ps at FF (R11). The mux is given the x2 drive of its kit cell, the divider register the x3
  and its inverter the x4. With the smallest cells the divided clock left
  the mux about 120 ps after the bypassed one, and the difference showed as
  hold in ``shift`` on every control path. Should the control registers
  still end late, the core target is raised with them, up to a mean of
  560 ps, which keeps 35 ps of the 595 ps limit for the spread of the latest
  sinks. The divider register is a clock source and is left out of the core
  skew.
- Bypass. In ``shift`` the control registers take ``clk`` through the
  mux's bypass input, which skips the divider's clock-to-output and its
  inverter. They ended about 180 ps before the core registers there, and
  hold repair in ``shift`` then loaded the control-to-core paths with delay
  that made ``func`` miss setup by 476 ps at the clock tree stage. The
  bypass input is padded towards the ``func`` arrival for as long as the
  mux's gating check keeps 25 ps of hold, because the divider must still
  change after ``clk`` rises at the mux. With the stronger divider cells
  that allows no pad, so the control registers stay about 110 ps early in
  ``shift`` (477 ps against 587 ps at SS before the control pads, R11).
  The ECO then gives each pin that still misses hold in ``shift`` at FF a
  delay cell of its own, where the pin's functional setup slack covers it
  with 50 ps to spare. A hold repair in ``shift`` would also delay wires
  that the functional mode times against one core cycle (R10).
- Forwarded clock. ``clk_ctl_o`` leaves the mux net and gets a buffer of its
  own in the control tree, fed one level above the control leaf nearest the
  pin. The port's edge then stays within the 84 ps window that the
  constraints put around the control registers' mean.
- Memories. Their clock pins leave the clock net while the tree is built.
  Each then gets a buffer of its own beside the macro, of the same cell as
  the nearest leaf buffer of the core registers' own tree and fed from the
  net above that leaf, so the pin lands level with the registers. An
  earlier version took the nearest leaf of any tree, and hung the tracker
  memories behind a clock gate and a staging memory on the control tree,
  which would have clocked them wrongly. Since release 2.0 each memory
  has a clock gate of its own in its wrapper, opened by its enable. That
  gate stays off the gate taps, takes the place of the memory's buffer
  (resized to an ICGx4, fed the same way) and is balanced as the memory's
  clock input. Its output net carries only the memory clock pin.
- Gates and memories, one by one. Each clock gate's registers, and each
  memory clock pin, are then brought to the registers' target. One that ends
  more than 10 ps late is fed from the net higher up its tap's tree whose
  arrival takes off about that much, and one that ends early gets pads in
  front of its clock input, counted from 25 ps a pad and corrected once.
  The tree builder is told not to delay a gated tree on its own to spare
  hold cells (``CLOCK_TREE_ARGS`` in the tool settings): it had put the
  tracker's capture gate 107 ps late that way.
- After routing. The routed wires spread the gated registers from 454 to
  565 ps at SS, where the placement estimate had every gate within 8 ps. A
  stage of its own (``5_balance``) reads the extracted parasitics in a
  session of the slow corner alone, chooses for each gate and memory a feed
  point higher up or a number of pads, then makes the changes, removes pads
  left without a load, and routes the changed nets again. The taps are not
  padded again there: on one trial that moved whole groups 25 to 50 ps
  apart and turned 22 ends within the hold margin into 127 misses. With two
  corners loaded the gated trees' arrivals were read far from those of a
  session of one corner, so this is not done in the ECO stage.
- The trunk, taps, pads, forwarding and memory clock buffers, and the
  divider's cells, are kept as built by the repairs that follow, which would
  otherwise resize them and undo the balance.
- Hold is repaired after the tree, on placement estimates, and in the ECO
  stage on the extracted parasitics, but not at global route. The global
  route estimate put the trunk about 120 ps later than the routed wires do
  (lane pins at 380 ps against 270 ps), and hold repair there padded the
  control-to-core paths with up to 800 ps that the routed design then
  missed setup by.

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

Scan chains
-----------

The top's 12,900 scan registers are stitched after a first global
placement, in four strips of equal count from west to east, as in the lane.
Each chain starts at lane 3's ``scan_out`` pin of its number, so that it
runs ``scan_in[j]`` through lanes 0 to 3 and then through the top's own
registers to ``scan_out[j]``: 4 x 2,063 + 3,225 = 11,477 registers.

Within a strip the registers are taken clock net by clock net (147 nets:
``clk``, the control clock and 145 gated nets), the nets in the order of
their centres, south in the west half and back north in the east half, and
each net's registers in bands of eight rows, east and west in turn.
Neighbours in the chain then share a leaf buffer, and a link crosses
between two trees only where the chain moves on to the next net. Ordered by
location alone, 7,679 scan inputs had hold pads in front of them (12,617
delay cells), and the hold buffers took 12.0% of the cell area (the top of
88d0625, R11). Now they take 3.8%.

``make scan-shift BLOCK=fdt_top`` simulates the top's routed netlist with
the lane's routed netlist in its four placements, in ``shift`` mode at 5 ns,
and checks every chain at ``scan_out`` in the same way as the lane's test.
``SCAN_SWAP=1`` exchanges two scan inputs of the top's netlist, which must
fail.

Spare cells
-----------

From release 1.1 the top carries spare cells, so that a late logic change
can be made in the metal layers alone. They are sized for two independent
changes, each of the order of a control-register field with its write
decode, a few registers in the core domain and a few in the control domain,
and thirty gates of steering logic. One such change needs:

.. list-table:: Cells of one late change
   :header-rows: 1
   :widths: 40 12 12 36

   * - part
     - registers
     - gates
     - types
   * - 4-bit field with hold muxes
     - 4 control
     - 5
     - 4 AO22, 1 INV
   * - write decode of one address
     - 
     - 5
     - 2 NAND2, 2 NOR2, 1 INV
   * - read-back into the read data
     - 
     - 4
     - 4 AOI/OAI
   * - a few more registers
     - 2 control, 4 core
     - 
     - 
   * - steering logic
     - 
     - 30
     - 8 INV, 6 NAND2, 6 NOR2, 4 AOI/OAI, 3 XOR2, 3 AO22
   * - drivers for long nets, constants
     - 
     - 4
     - 2 BUF, 2 tie
   * - total
     - 6 control, 4 core
     - 48
     - 

The kit has no two-input multiplexer, and synthesis builds muxes from AO22
and OAI22 cells with an inverter on the select, so AO22 serves as the spare
mux. Every spare gate has a drive of x1 or more (INVx4, BUFx4, NAND2x2,
NOR2x2, XOR2x2, AO22x2, AOI22x1, OAI22x1, AOI21x1, OAI21x1), in the LVT
flavour of the top's registers. The spare registers are ``SDFHx1``, the
scan register that 12,834 of the top's 12,900 registers are.

Spares serve only where they stand, so the set is laid out as clusters
that each hold every gate type. Each cluster holds 16 gates and two core
registers, and three clusters hold the control domain's 12 registers:

.. list-table:: Spare set
   :header-rows: 1
   :widths: 28 18 18 18

   * - type
     - per cluster
     - in 15 clusters
     - two changes need
   * - INV
     - 2
     - 30
     - 20
   * - BUF
     - 1
     - 15
     - 4
   * - NAND2
     - 2
     - 30
     - 16
   * - NOR2
     - 2
     - 30
     - 16
   * - AOI22, OAI22, AOI21, OAI21
     - 1 each
     - 60
     - 16
   * - XOR2
     - 1
     - 15
     - 6
   * - AO22 (mux)
     - 2
     - 30
     - 14
   * - TIEHI, TIELO
     - 1 each
     - 30
     - 4
   * - core registers
     - 2
     - 30
     - 8
   * - control registers
     - 6, 3 or 0
     - 12
     - 12

That is 282 spares and one tie cell a cluster, 44.2 um2 in all, 0.49% of
the top's 57,275 cells and 0.52% of its cell area of 8,570.8 um2 (R17, and
the release run R18, which built the same routed DEF).

Each spare register's clock pin joins its domain's net (``clk``, or the
control clock behind the bypass cell) before the clock tree is built, so the
tree builder takes it as a sink and a later change never touches a tree.
Its D, SE and SI pins are tied low and QN is open. The spare registers are
on no scan chain, since they are created after the chains are stitched.
While unused they add only tied inputs. A spare register that a change uses
is not scanned unless the change also stitches it in, which metal alone can
do: its SE pin goes to the nearest ``scan_en`` buffer and its SI pin to a
chain register whose old successor then takes its QN. Without that, the
register's D cone cannot be observed and its output cannot be set by the
scan test, and those faults count as untested.

The clusters are placed by query after the timing-driven global placement,
at the mean place of one unit's registers, of an interface's port buffers,
or above a lane's link fence (``flow/fdt_top/setup.tcl``,
``flow/lib/top_spares.tcl``). A lane's cluster leaves the four rows right
above the fence free, because the fence keeps the link nets' buffers out
and they stand in those rows. With the cluster in them, lane 3's buffers
were pushed aside and its cascade inputs arrived 430.4 ps after the lane's
mean register clock, over the 420 ps budget (R17, first layout). The cells
of a cluster are laid out in four rows around its place and legalized with
the rest. The gates are kept from repair and
removal from the start, and the registers once the tree has moved their
clock pins. Each cluster's tie cell and its net are kept too.

.. list-table:: Clusters, R17 placement
   :header-rows: 1
   :widths: 16 48 20 16

   * - cluster
     - placed by
     - place (um)
     - control registers
   * - control
     - registers of ``u_ctl_regs`` and ``u_clock_reset``
     - 157.2, 297.4
     - 6
   * - frame
     - registers of ``u_frame_ctl``
     - 216.7, 292.2
     - 3
   * - bands
     - registers of ``u_band_gen``
     - 207.7, 323.3
     - 
   * - tracker
     - registers of ``u_tracker``
     - 260.9, 330.4
     - 
   * - mac
     - registers of ``u_mac``
     - 219.9, 363.2
     - 
   * - group
     - registers of ``u_group``
     - 151.1, 357.6
     - 
   * - boxes
     - registers of ``u_box_send``
     - 310.8, 269.4
     - 
   * - staging
     - registers of ``u_staging``
     - 221.0, 296.5
     - 
   * - noc
     - registers of ``u_noc_read``
     - 121.9, 302.6
     - 3
   * - noc_pins
     - port buffers of ``noc_*``
     - 3.4, 302.0
     - 
   * - ctl_pins
     - port buffers of ``ctl_*``, ``rst_n``, ``rst_ctl_n``
     - 29.4, 282.1
     - 
   * - lane0 to lane3
     - above each lane's link fence
     - 68.9 to 474.5, 239.7
     - 

The reach of a cluster comes from the slowest spare. ``make spare-reach``
(``scripts/spare_reach.tcl``) lets each spare type drive an INVx1 across a
straight wire of the flow's M3 wire model, at SS with the late derates and a
40 ps input slew, and lengthens the wire until the load's input arrives a
quarter of the period (210.4 ps) after the spare's input or clock:

.. list-table:: Wire that a spare drives in 210.4 ps at SS
   :header-rows: 1
   :widths: 50 50

   * - spare
     - wire (um)
   * - INVx4
     - 266.7
   * - BUFx4
     - 249.5
   * - NOR2x2, NAND2x2
     - 228.8, 225.8
   * - AO22x2, XOR2x2
     - 209.6, 202.3
   * - OAI21x1, AOI21x1
     - 167.0, 166.0
   * - AOI22x1, OAI22x1
     - 164.1, 163.5
   * - SDFHx1 (from its clock)
     - 129.1

So every standard cell of the top must lie within 129 um (Manhattan,
between cell centres) of a spare of each type, and every register on the
control clock within 129 um of a control spare register. On the routed top
of R17 the worst distance is 115.6 um (to an INV, from the ``scan_out``
buffer ``output7451`` on the north edge), and 103.0 um for the 2,059
control registers.

``make check-spares BLOCK=fdt_top`` (``scripts/check_spares.tcl``) reads a
DEF of the top and fails on a planned spare that is missing, of another
type or unplaced, a spare input off its cluster's tie, a spare output that
drives anything, a register clock on the wrong tree, a cell with the spare
prefix that the plan does not hold, or a distance beyond the reach. It
prints the counts by type and domain and the worst distances. With
``SPARE_DROP=lane3`` it deletes that cluster first and writes the broken
DEF: on R17's routed top it then failed with 31 faults, the 19 missing
cells and a cell 178.6 um from its nearest INV.

Release 1.2 used nine spares of the ``boxes`` cluster for the miss count of
the box record (``doc/eco.rst``): two NOR2, two AO22, two INV, one NAND2,
one OAI21 and one OAI22, the nearest of 12.2 um from the registers that
they feed. With ``SPARE_USED`` naming the ECO's edit list, ``make
check-spares`` holds those to their type and place and measures what is
left. On the routed top of release 1.2 (R19), 273 spares remain, and every
cell still lies within 115.6 um of a spare of each type. The change used
less than the plan's one change of 48 gates because the four registers were
already in the design.

``make spare-picture`` draws the routed top with the spares enlarged
(``doc/fdt_top_spares.png``, generated by ``flow/lib/spare_picture.py``):
grey cells, blue lanes and memories, red spares.

.. image:: fdt_top_spares.png
   :width: 600

The lane has no spares. Its 54% utilization is a target of the
specification, and spares would raise it. A change inside the lane
therefore needs an all-layer ECO of the lane, and until one is made the
lane's GDS and views stay those of release 1.0.1, the same bytes but for
the dates in the GDS headers.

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
- macros outside the die, loose or overlapping, staging memories below the
  lanes' top, east of the notch's west edge or with their centre outside
  the middle half of the die's width, or tracker memories away from the
  notch's west edge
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

On the stand-in netlist of the first trial it passed on the floorplan,
placed, clock-tree and routed DEFs, and failed with exactly the faults put
by hand into copies of them (lane 1 moved 4 um east, the clock pin moved to
y = 100 um, one cell in the notch, one segment on M8, one M4 segment over
lane 1). A missing DEF or lane abstract also fails. On the synthesized top
it passed on the final DEF of the run below, and failed on a copy of that
DEF with one staging memory moved back to the west edge (17.28, 344.64 um),
which is how the new staging rule was seen to fail.

Flat timing
-----------

``scripts/flat_timing.tcl`` (``make flat-timing BLOCK=fdt_top``) links both
levels' routed netlists, with the lane's own netlist in each of the four
placements, reads the top's parasitics and the lane's under each lane
instance (``read_spef -path``), and reads the top's constraints, one mode
and corner a session (``func`` and ``shift`` at SS and FF). The lane's
cascade memories get the 10% derate of the lane's own constraints. It
reports the worst setup and hold over the whole design and through each
lane's pins, and fails on negative slack, on a timed endpoint that
``check_setup`` finds unconstrained, on a missing or empty input, and on
any driver with loads that has no parasitics. A driver without loads (an
unused memory output, a spare tie cell) has no wire and is not counted. With
the lane's parasitics cut after 20,000 nets it failed with 86,680 drivers
without parasitics, and with no lane folder it failed on the missing
netlist.

Current layout
--------------

The figures below are from the release run R18 of release 1.1 (commit
9d658af, ``runs/r18_release.rst``), which rebuilt the top with its spare
cells from its synthesized netlist of 43,688 cells (12,907 registers) with
the lane abstract of 125.280 x 220.320 um and signed it off. They are at
the slow corner with the 5% derates. Paths through the memories rest on
their typical-only views, so they are estimates. WNS and hold in the first
table are the flow's own view at the end of each stage, hold with the slow
and fast corners loaded together. The clock stage's WNS comes before the
balance to the lanes' latency, which the routing stage's repair then
closes.

.. list-table:: Top flow, slow corner, R18
   :header-rows: 1
   :widths: 22 13 13 13 13 13

   * - stage
     - WNS (ps)
     - hold (ps)
     - util.
     - cell area (um2)
     - hold buffers (um2)
   * - placement
     - -44.4
     - +38.8
     - 68.5%
     - 7,868
     -
   * - clock tree
     - -74.8
     - +10.0
     - 68.8%
     - 8,369
     - 212
   * - route
     - +13.5
     - +4.4
     - 68.8%
     - 8,427
     -
   * - final, after the ECO stage
     - +13.5
     - +5.7
     - 68.9%
     - 8,571
     - 350.9 (4.09%)

Global placement ended at an overflow of 0.0947, and the router and the
antenna check counted no violation. In ``shift`` the final stage has +231.3
ps of setup and +10.1 ps of hold.

.. list-table:: Clock closure, routed, extracted parasitics, flat, R18
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS
     - FF
   * - insertion delay, latest sink (limit 595 ps)
     - 515.3 ps
     - 335.8 ps
   * - skew over registers, memories and lanes (limit 100 ps)
     - 36.7 ps
     - 42.0 ps
   * - lanes' registers against the top registers' mean
     - -1.2 to +4.4 ps
     - +16.0 to +20.1 ps
   * - memories against the top registers' mean
     - -16.4 to +12.8 ps
     - -12.1 to +7.1 ps
   * - ``clk_ctl`` latest sink (limit 714 ps)
     - 545.5 ps
     - 326.1 ps
   * - hold buffers (limit under 10%)
     - 4.09% of the cell area
     -

Flat timing with both levels' parasitics (``make flat-timing``), setup and
hold WNS in ps, R18:

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - FF
   * - ``func``
     - +13.5 / +7.5
     - +48.1 / +2.1
   * - ``shift``
     - +220.0 / +31.1
     - +264.3 / +6.2

Every figure meets its limit, and ``signoff/pending`` is empty. The margins
that are smallest are hold in ``func`` at FF, 2.1 ps over the 8 ps
uncertainty on the ``noc_arlen`` outputs, and setup in ``func`` at SS, 13.5
ps in the MAC's accumulator (``u_mac.s2_negate`` to ``u_mac.s3_sum[31]``),
whose registers' mean place holds the ``mac`` spare cluster. In R16, before
the spares, they were 6.5 ps and 20.9 ps. The 42 spare registers moved the
top registers' mean arrival 8.7 ps earlier at SS, so the lanes' registers
now end within 4.4 ps of it.

Metal-only ECO
==============

A late change to a released top is built as a metal-only change of that
release's routed database: the same cells in the same places, with spare
cells taking the new logic and only signal wiring changed. The lanes do not
change.

The sources stay as the release left them and rebuild the start database,
whose sums ``eco/start.sha256`` holds. The change's RTL and test changes are
patches in ``eco/``, which make applies to a copy of the sources in
``build/eco/src``. The change's synthesis, its patch and its sign-off
(``signoff/fdt_top_eco.toml``, with the same limits as the top and its own
``[frozen]`` table and goals) read that copy.

No change is open now. ``eco/start.sha256`` holds the sums of the release
2.0 start, copied from ``START.sha256`` in the views of its release run
(R23), so the stage runs at commit c64cd76, whose sources rebuild that
start. Release 2.1 changed the RTL and was laid out afresh, so at later
commits ``eco-base`` stops on the sums, and neither the build nor CI runs
the stage. A change to release 2.1 first copies ``START.sha256`` from the
views of 2.1's release run into ``eco/start.sha256``, then adds its patch,
its faults, its ``[frozen]`` reason and the outputs that its registers feed
(``ECO_PORTS`` in the Makefile).

Steps
-----

``make eco-all`` runs them in order.

1. ``eco-base`` builds the lane and the released top from their committed
   sources and checks the routed top (``final.def``, ``final.v``) and the
   lane's abstract and timing views against ``eco/start.sha256``. A mismatch
   stops the ECO before anything is changed.
2. ``eco-sources`` copies ``rtl``, ``tb``, ``model``, ``tests``,
   ``designs`` and ``sim`` and applies the patches. ``scripts/eco_design.py``
   writes the design description of the copy, which names the copy's file
   wherever the patch changed one and points the bench at the copy's cases.
3. ``eco-synth`` synthesizes the copy with the same script and settings as
   the released top, into ``build/eco/fdt_top/1_synth``. This netlist is
   ``files.synth`` of the ECO's sign-off.
4. ``eco-patch`` (``flow/lib/eco_patch.py``) simulates the new netlist and
   the routed start netlist on 16,384 random patterns, with every register,
   macro output and input port a free variable named by instance or port
   and ``scan_en`` and ``test_mode`` held at 0. A register whose data input
   differs between the two is changed. For each one it searches the nets of
   the routed top, near the old data input and equal in function to nets of
   the new cone, for the smallest set on which the new next state is a
   function, and then the circuits of spare gates that compute it. Each
   circuit is placed on the free spares of its types nearest the register
   and the nets that it joins, and the nearest one wins, each gate costing
   20 um. The result is an edit list (``build/eco/fdt_top/patch/patch.ops``)
   and a report of the spares used, their places and distances, and what is
   left of each type. The patch is checked against the new netlist on the
   same patterns before it is written.
5. ``eco-layout`` runs ``flow/stages/5_metal_eco.tcl`` on the routed start
   database in its own build folder (``build/eco/fdt_top``). It applies the
   edits, keeps the wire of every net that only gained pins, destroys the
   wire of every net that lost or moved a pin, and routes incrementally.
   The final stage and the GDS follow as for any layout, and
   ``scripts/eco_masks.py`` lists the mask layers whose shapes changed
   against the start.

A gate that the patch leaves without a load is tied to the nearest cluster's
tie net and counts as a spare from then on.

Release 1.2
-----------

Release 1.2 put the track's miss count into bits 11:8 of the box record
(``doc/interface.rst``, face-box link). It was built at c0b019f as a
metal-only change of the release 1.1 top, from the 1.1 sources and
``eco/box_miss_count.patch``, which held the RTL line, the reference model,
the new ``misses`` case and the cases written again from the model.
Release 1.2 is built by ``make release`` in a checkout of c0b019f. Main
has since taken the change into its own sources and dropped the patch, so
what follows is the record of that release.

No gate of the change was left without a load, because every old data
input still feeds the patch.

The patch
~~~~~~~~~

The random simulation finds the four registers ``u_tracker.box_data[11:8]``
and no other. In the 1.1 netlist each of them holds, takes bit 0 to 3 of
``box_total`` for the end record, or takes 0 for a box record. The new next
state differs only in the box record, where it takes ``capture[487:484]``.
Each register keeps its old data net as one input of the patch, together
with the box-record load enable, the end-record state and the capture
register's output. All nine spares come from the ``boxes`` cluster, within
12.2 um of the registers.

.. list-table:: Spares used (``make eco-all``, R19)
   :header-rows: 1
   :widths: 24 18 26 32

   * - register
     - spares
     - place (um)
     - inputs from the start
   * - ``box_data[8]``
     - INVx4, NAND2x2, OAI21x1
     - 309.4 to 310.1, 268.9 to 269.2
     - old data net, load enable, end state, ``capture[484]``
   * - ``box_data[9]``
     - INVx4, OAI22x1, and the NAND2 of bit 8
     - 309.0, 268.9 to 269.2
     - old data net, ``capture[485]``
   * - ``box_data[10]``
     - NOR2x2, AO22x2
     - 311.2 to 311.6, 268.9 to 269.2
     - old data net, load enable, end state, ``capture[486]``
   * - ``box_data[11]``
     - NOR2x2, AO22x2
     - 311.1 to 311.7, 268.6 to 269.2
     - old data net, load enable, end state, ``capture[487]``

Of the 282 spares, 273 are left: AO22x2 28, AOI21x1 15, AOI22x1 15, BUFx4
15, INVx4 28, NAND2x2 29, NOR2x2 28, OAI21x1 14, OAI22x1 14, XOR2x2 15,
TIEHI 15, TIELO 15 and all 42 registers. ``make check-spares
SPARE_USED=build/eco/fdt_top/patch/patch.ops TOP_BUILD=build/eco/fdt_top``
measures the reach of what is left: every cell of the top still lies within
115.6 um of a spare of each type, against a reach of 129 um.

Masks
~~~~~

The patch changes 21 nets: 9 new ones, 5 that are drawn anew (the four old
data nets, which lost the register, and the boxes cluster's tie net, which
lost nine inputs) and 7 that only gained a pin and keep their wire with a
new branch. Cells, fill, the clock tree, the supply grid and every other net
are unchanged, and the sign-off's ``[frozen]`` check holds base layers,
placement, clock tree, ports, pins, pin order, outline and the layers V7,
M8, V8 and M9 to the start.

.. list-table:: Mask layers with changed shapes (``build/eco/fdt_top/6_final/masks.txt``, R19)
   :header-rows: 1
   :widths: 16 12 12 60

   * - layers
     - removed
     - added
     - why
   * - M1, V1
     - 32
     - 41
     - every new pin is on M1 and is reached through V1
   * - M2, V2, M3
     - 23 to 100
     - 57 to 156
     - the short connections inside the cluster and to the registers
   * - V3, M4
     - 2 to 7
     - 29 to 76
     - the old data nets and the new outputs to the registers, 8 to 12 um
   * - V4 to V6, M5 to M7
     - 0 to 4
     - 10 to 54
     - the branches of the four ``capture[487:484]`` nets and of the load
       enable (``net6303``), which run about 86 um from the capture
       registers near (269, 305) um to the cluster at (310, 269) um

So every signal mask from M1 to M7 changes, and the masks above (V7, M8, V8,
M9) and every base layer do not. We tried to keep the new branches on M4 and
below. With the global router's layers set to M2 to M4 for the incremental
route, the guides of the rerouted nets stayed on M1 to M4, but the detailed
router still drew the long branches on M5 to M7. A capacity adjustment of 1.0
above M4 changed nothing. A top layer of M4 for the detailed router reroutes
every net with wire above M4, which changes far more, and that run was
stopped. Last, we routed the 21 nets alone in a scratch copy of the top, in
which every other net was held as fixed shapes, with M4 as the top layer.
The new wiring then stayed on M1 to M4, but the router drew each touched
net anew, and the old wires of ``capture[485]`` and ``capture[486]`` reach
M5 and M6, which have no other net of their function. That would have kept
only M7 and V6 and cost a DEF round trip of the whole top, so it was not
adopted.

Timing
~~~~~~

The ECO stage times the patched registers' data pins and the box outputs
that they feed before and after the change, at SS and FF with the extracted
parasitics (``build/eco/fdt_top/5_eco/patched_paths.rpt``). The worst new
path runs from ``box_ready`` (300 ps input budget) through the load-enable
decode and the old data gate, a weak OAI32, which now drives the patch 12 um
away.

The box outputs keep their registers and wires, and their arrival is the
same to 0.1 ps. Their flow slack still moved, from 351.2 to 311.8 ps (setup,
``box_data[8]``) and from 45.4 to 22.3 ps (hold), because the constraints
time a port against a register near the mean clock arrival, picked when they
are read, and after the change that is another register
(``u_group.g_entry[52].stored[31]`` for ``u_frame_ctl.lane_write_data[22]``)
with less clock path in common with the port register, so less
reconvergence pessimism is taken off (8.3 for 29.8 ps). The sign-off times
the ports with its own reference.

.. list-table:: Changed endpoints, flow timing with derates (R19)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - endpoint
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``u_tracker.box_data[8]`` D
     - 145.0
     - 38.1
     - 31.4
     - 31.2
   * - ``u_tracker.box_data[9]`` D
     - 143.2
     - 14.5
     - 31.0
     - 33.6
   * - ``u_tracker.box_data[10]`` D
     - 154.7
     - 62.2
     - 28.0
     - 42.6
   * - ``u_tracker.box_data[11]`` D
     - 144.6
     - 40.0
     - 28.4
     - 43.5

The sign-off and flat timing figures of the ECO are in ``runs/r19_eco_box_misses.rst``.

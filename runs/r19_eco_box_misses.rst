R19: the miss count as a metal-only ECO
=======================================

We built release 1.2's change, the track's miss count in bits 11:8 of the
box record, as a metal-only ECO of the release 1.1 top (``doc/eco.rst``),
in the working build at ``THREADS=8``. The start database was the R17/R18
routed top, whose DEF and netlist match ``eco/start.sha256``. ``make
eco-layout`` took 3 minutes, and ``signoff run signoff/fdt_top_eco.toml -j
4 --record`` ran from 07:24 to 08:53.

The change at the ports
-----------------------

Before the RTL line was written, the patch's model, cases and design
description ran on the 1.1 RTL (``signoff run signoff/fdt_top.toml --only
design,bench`` in a checkout of ff4e898 with those files). Three runs failed
on the box records, each at the first record whose miss count is not 0::

   FAIL  bench        12 of 15 items passed, 35 s
     fail run/test=track,case=track: ... frame at entry 714: record 1 is 4130580360180004, expected 4130580360180104
     fail run/test=errors,case=misses: ... frame at entry 699: record 0 is 4010100190180002, expected 4010100190180102
     fail run/test=word_zero,case=word_zero: ... frame at entry 722: record 0 is 402ffffff0180003, expected 402ffffff0180103

With the error limit raised, the ``misses`` run showed 20 such records
(track 0 in frames 2 to 17, track 1 in frames 3 to 6) and ``BENCH FAIL (20
failed checks)``, and the four-state simulator failed the same three runs
with the same lines. With the RTL line in, all 12 runs pass in both
simulators. Every sign-off run of ``fdt_top-eco`` repeats the first half:
its fault ``misses_zero`` puts the 1.1 line back and fails ``track`` at the
same record.

Finding the change
------------------

The first comparison of the new and the old netlist ran on 1,024 random
patterns and found three changed registers, ``box_data[8]``, ``[10]`` and
``[11]``, but not ``[9]``. The new term needs the box-send state, an open
box link and the capture bit at once, about one pattern in 128, so bit 9
was missed by chance. With 16,384 patterns all four are found, and the
patch builder checks its patch against the new netlist on the same
patterns. ``equiv`` then proves the ECO netlist against the resynthesized
RTL, so a register that the simulation missed would fail there.

The first patch took one AOI21 for each bit, the smallest circuit, and
placed two of them in the ``tracker`` and ``staging`` clusters, 112 and
177 um from their registers, because a cluster holds one AOI21. The builder
now keeps a few circuits of each sequence of gate types, of the fewest
gates and of one more, places each and takes the nearest, at 20 um a gate.
All nine spares then came from the ``boxes`` cluster, within 12.2 um of
the registers:

::

   register u_tracker.box_data[9]$_DFFE_PP_, data pin net _43060_ at (314.7, 262.7)
     inputs: _43060_, _03933_, eco_node_5
     INVx4_ASAP7_75t_L      spare_boxes_inv_0      at ( 309.0,  268.9)  output eco_node_7, load 0.3 um
     OAI22x1_ASAP7_75t_L    spare_boxes_oai22_0    at ( 309.0,  269.2)  output eco_u_tracker_box_data_9, load 12.2 um
   spares used: 9
   start gates freed: none

Masks
-----

The first layout destroyed the wires of all 21 touched nets and drew them
anew. The capture registers' nets, which run 86 um to the cluster, came
back on new tracks up to M7, and their old shapes went. Each net that only
gained pins now keeps its wire, and the router adds the branch, so only 6
old shapes above M4 go, but the branches to the cluster still reach M7:

::

   mask layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   layer   removed    added   nets
   V4            2       17      9
   M5            4       54      9
   V5            0       10      5
   M6            0       30      5
   V6            0       10      5
   M7            0       15      5

The routes tried to keep the branches low are in ``doc/eco.rst``. None kept
M5 to M7 without changing more elsewhere, so every signal mask from M1 to
M7 is remade, and V7, M8, V8, M9 and the base layers are not.

Sign-off
--------

::

   PASS  frozen       11 of 11 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  rtl          7 of 7 items passed, 828 s
   PASS  goals        6 of 6 items passed, 0 s
        note: nets_rerouted = 21, with no bound
   PASS  faults       6 of 6 items passed, 199 s
   SIGNOFF PASS fdt_top-eco: 31 passed; not applicable: antenna, rebuilt, record

``frozen`` found 0 changes in base layers, placement, clock tree, ports,
pins, pin order, outline and the layers V7 to M9, and 0 cells added,
removed, resized or moved. ``rtl`` rests 8 of 40,809 compare points in the
MAC's multiplier on random cycles, as in R18. Each of the six mutants of
the change failed the bench (``misses_three_bits`` only in the ``misses``
run, frame 9). This first run of the configuration wrote its figures to
``runs/signoff.csv`` with ``--record``.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - R18 (1.1)
     - R19 (1.2 ECO)
     - limit
   * - spare cells used / left
     - 0 / 282
     - 9 / 273
     -
   * - nets rerouted, masks changed
     - 
     - 21, M1 to M7 and V1 to V6
     -
   * - top setup / hold slack, sign-off
     - +20.8 / +6.5 ps
     - +20.8 / +6.5 ps
     - 0 ps
   * - flat ``func`` SS setup / hold
     - +13.5 / +7.5 ps
     - +13.5 / +7.5 ps
     - 0 ps
   * - flat ``func`` FF setup / hold
     - +48.1 / +2.1 ps
     - +48.1 / +2.0 ps
     - 0 ps
   * - flat ``shift`` SS setup / FF hold
     - +220.0 / +6.2 ps
     - +222.1 / +6.2 ps
     - 0 ps
   * - flat ``box_ready`` input, SS setup / FF hold
     - +96.4 / +40.6 ps
     - +15.7 / +40.5 ps
     - 0 ps within 300 ps
   * - flat box outputs, SS setup / FF hold
     - +238.4 / +4.8 ps
     - +239.2 / +4.8 ps
     - 0 ps within 300 ps
   * - changed registers' data pins, setup, flow view at SS
     - +143.2 ps
     - +14.5 ps (``box_data[9]``)
     - 0 ps
   * - flat insertion / skew, SS
     - 515.3 / 36.7 ps
     - 515.3 / 36.7 ps
     - 595 / 100 ps
   * - ``clk_ctl`` insertion / skew, flat SS
     - 545.5 / 62.7 ps
     - 545.5 / 62.7 ps
     - 714 / 100 ps
   * - top cell area, hold buffers
     - 8,570.8 um2, 4.09%
     - 8,570.8 um2, 4.09%
     - under 10%
   * - static IR drop, top VDD / VSS
     - 1.21 / 1.35%
     - 1.21 / 1.35%
     - 2%
   * - power, workload at TT
     - 256.26 mW
     - 256.26 mW
     -
   * - coverage, top (lines / branches)
     - 98.75 / 96.92%
     - 98.84 / 97.09%
     - 90%
   * - mutants, top (all / control)
     - 28 / 20
     - 28 / 20
     - 26 / 14
   * - DRC violations, LVS
     - 0, pass
     - 0, pass
     - clean

The worst changed path runs from ``box_ready`` through the load-enable
decode and the old data gate, an OAI32 of the weakest drive, which now
drives the patch 12 um away, to ``box_data[9]``. It leaves +14.5 ps in the
flow's view at SS and +15.7 ps in flat timing, where ``box_ready`` had
+96.4 ps before, so the box link's 300 ps input budget now holds with a
thin margin. The sign-off's worst setup path is still the MAC's
accumulator at +20.8 ps. Bits 10 and 11 pass the old data net through one
AO22 and keep +62.2 and +40.0 ps. Bits 8 and 9 found no AO22 left in the
cluster and pass it through an inverter and an OAI, which costs about
25 ps more. The port registers of ``box_data`` and their wires are
unchanged, so the box link's output budget holds as in R18.

Our own checks on the ECO's layout (``TOP_BUILD=build/eco/fdt_top``):
flat timing in both modes at SS and FF, the flat clock closure and the
lane links (largest view-to-flat difference 7.5 ps at SS), scan shift
through the top's four chains of 11,477 registers, the floorplan check
(59,004 routed nets) and the spare check with the ECO's spares left out all
passed, and the power-up check passed on the patched RTL.

Not checked here: the lane was not rebuilt in this run (its views match
their 1.1 sums), and the release run R20 repeats everything from a clean
checkout.

R17: spare cells in the top
===========================

We added 15 clusters of spare cells to the top (``flow/lib/top_spares.tcl``,
plan in ``doc/floorplan_top.rst``) and rebuilt the top from its floorplan
with the R16 lane, at ``THREADS=8`` in the working build. The RTL, the
constraints and the lane are those of R16. The cells are created after the
timing-driven global placement, every input on the cluster's tie cell, every
output open, and legalized with the rest. The spare registers' clocks join
``clk`` or the control clock before the tree is built.

Three faults were found and fixed on the way, each by a new layout of the
top (about five minutes from the floorplan).

Tie cell and tie net of one name
--------------------------------

In the first layout each cluster's tie cell and its net were both called
``spare_CLUSTER_tie``. Verilog has one name space for cells and wires, so
every check of the sign-off that reads the final netlist stopped::

   ERROR rtl          0 of 1 items passed, 13 s
        error run: yosys exited with 1: .../layout/final.v:228154: ERROR: Cannot add
        cell `\spare_bands_tie' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 302 s
        fail SS: 15 of 59129 loaded nets have no or partial parasitics (unrouted or
        open?): spare_bands_tie, spare_boxes_tie, spare_control_tie, ...

``gatesim``, ``equiv``, ``structure``, ``crossings``, ``power`` and ``ir``
failed the same way. The nets are now ``spare_CLUSTER_tie_low``. On the
next layout ``signoff run --only
equiv,rtl,structure,crossings,gatesim,power,ir,parasitics,slack`` passed
every check but ``structure``, which failed on our own ``[[allow]]`` entry
for the spares::

   FAIL  structure    6 of 7 items passed, 28 s
        fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

A spare's output drives no net, so the check finds no constant output in
it, and the entry went. ``equiv`` and ``rtl`` prove the netlist with the 42
spare registers in it against the synthesized netlist and the RTL.

Lane 3's link budget
--------------------

The lane clusters first sat one row above each link fence. The flat clock
closure then failed at SS::

   lane        pin slew    handed  measured   in used  in slack  out used out slack link hold
   u_lane3         11.6     243.1     244.9     430.4     -10.4     280.5     139.5     106.8
   CHECK FAILED: u_lane3: link budget used 430.4 in, 280.5 out, of 420 ps

The worst input was ``csc_data[84]``: from its register in the fence it ran
through five delay cells and buffers (``rebuffer2250``, ``load_slew7566``
and three more) that stood east and above the cluster. In R16 the same nets
had one buffer in the first row above the fence (``rebuffer2228`` at
y = 238.14 um), the row that the cluster now took. The fence keeps every
cell but the link registers out, so these rows hold the link nets' buffers.
The lane clusters now leave four rows (1.08 um) clear above the fence, and
lane 3's inputs arrive 281.9 ps after the lane's mean register clock (R16:
281.1 ps).

Result
------

On the final layout (commit 4ccda5a) the flat clock closure and flat timing
pass at SS and FF in both modes, ``make check-spares`` passes (282 spares,
worst distance 115.6 um of the 129 um reach, 103.0 um for the 2,059 control
registers) and fails with 31 faults when the lane 3 cluster is deleted, and
the scan shift passes through every chain with the 42 spare registers off
them. ``signoff run --only structure,power,placement,routing,slack
--record`` passed and wrote the figures that moved to
``runs/signoff.csv``.

.. list-table:: R17 against R16
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - R16
     - R17
     - limit
   * - top setup / hold slack, sign-off
     - +33.7 / +7.7 ps
     - +20.8 / +6.5 ps
     - 0 ps
   * - flat ``func`` SS setup / FF hold
     - +20.9 / +6.5 ps
     - +13.5 / +2.1 ps
     - 0 ps
   * - flat ``shift`` SS setup / FF hold
     - +134.4 / +9.2 ps
     - +220.0 / +6.2 ps
     - 0 ps
   * - flat insertion / skew, SS
     - 520.4 / 35.9 ps
     - 515.3 / 36.7 ps
     - 595 / 100 ps
   * - flat skew, FF
     - 34.0 ps
     - 42.0 ps
     - 100 ps
   * - ``clk_ctl`` flat insertion / skew, SS
     - 545.1 / 48.0 ps
     - 545.5 / 62.7 ps
     - 714 / 100 ps
   * - lane 3 link input used, SS
     - 281.1 ps
     - 281.9 ps
     - 420 ps
   * - top cell area, hold buffers
     - 8,501.9 um2, 3.96%
     - 8,570.8 um2, 4.09%
     - under 10%
   * - top power, workload at TT
     - 256.29 mW
     - 256.26 mW
     -
   * - top wire length
     - 634,102 um
     - 635,457 um
     -

The sign-off's worst setup moved from the forwarded clock to the MAC's
accumulator (``u_mac.s2_negate`` to ``u_mac.s3_sum[31]``, +13.5 ps flat),
whose registers' mean place holds the ``mac`` cluster. Hold at FF is worst
on ``noc_arlen[2]`` (+2.1 ps flat) and in the sign-off on a control-to-core
path in ``shift`` (+4.9 ps at FF on the first layout, +6.5 ps now). The
skew of the control clock grew by 14.7 ps because its spare registers sit
in three clusters apart from the control registers. Every figure is within
its limit. The spares add 42 clock sinks, and power barely moved.

Not run on this build: the whole sign-off in one run, DRC and LVS (the
first layout passed both, 2,456 s), the views and the release bars. The
release run R18 does these from a clean clone.

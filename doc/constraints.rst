Constraints
===========

The engine has one core clock, ``clk`` at 841.75 ps, and the control clock
``clk_ctl``, which the top divides from it by two and forwards on
``clk_ctl_o``. The constraints are in ps and fF, one file for each level and
mode:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``constraints/fdt_lane_func.sdc``
     - ``clk``, link budgets, scan ports split like the links
   * - ``constraints/fdt_lane_shift.sdc``
     - ``clk`` at 5 ns, link budgets, scan budgets
   * - ``constraints/fdt_top_func.sdc``
     - ``clk``, ``clk_ctl`` and ``clk_ctl_out``, port budgets, reset bounds
   * - ``constraints/fdt_top_shift.sdc``
     - ``clk`` at 5 ns through the bypass, port and scan budgets, reset bounds

The layout flow and the sign-off read all four files, and synthesis reads the
two ``func`` files. A file sources nothing but the sign-off's clock-arrival
procedures (``/opt/signoff/sdc.tcl``), so that a copy without its
``set_driving_cell`` line serves for the lane's timing views. The top's
budgets that the specification fixes stand again in the locked limits
(``signoff/fdt_top.limits.toml``). The sign-off configurations
(``signoff/fdt_lane.toml``, ``signoff/fdt_top.toml``) add every other port and
mode, with the same figures as the SDC.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - mode
     - clocks
     - settings
   * - ``func``
     - ``clk`` 841.75 ps, ``clk_ctl`` 1,683.5 ps, ``clk_ctl_out``
     - ``test_mode`` = 0 and ``scan_en`` = 0 by case analysis
   * - ``shift``
     - ``clk`` 5,000 ps, ``clk_ctl_out``
     - ``test_mode`` = 1 by case analysis, ``scan_en`` free

``clk_ctl`` is a generated clock on the output of the bypass cell
(``u_clock_ao``) that follows the divider register, and ``clk_ctl_out`` is
generated from that pin on ``clk_ctl_o``. The clock is not defined on the
divider register's own output, because the tree builder stops on such a clock.
With ``test_mode`` at 1 the bypass passes ``clk`` itself, so in ``shift``
every register, the control registers included, runs on ``clk``. Because
``scan_en`` is left free there, shift paths and capture paths are timed in the
same mode.

The two functional clocks are synchronous. Paths between them are timed as
ordinary paths, with no exception, so a core register that the control domain
reads gets one core cycle.

Every mode has a setup uncertainty of 25 ps, a hold uncertainty of 8 ps and
derates of 0.95 and 1.05 on cells and nets. The memories have typical views
only, so their cells carry 0.90 and 1.10 (``fakeram7_64x256`` and
``fakeram_256x128`` in the lane, ``fakeram7_64x256`` and ``fakeram_256x64`` in
the top).

Reference of the port budgets
-----------------------------

Every port delay counts from the mean clock arrival at the registers of its
clock, not from the clock pin. Each file sets

::

    source /opt/signoff/sdc.tcl
    set core [at_mean_arrival clk]

and gives ``{*}$core`` (``{*}$control`` for ``clk_ctl``) to every
``set_input_delay`` and ``set_output_delay``. Before the clock tree is built,
``at_mean_arrival`` returns ``-clock clk`` alone, so the budgets count from
the ideal edge. After it, it returns ``-clock clk -reference_pin PIN``, where
``PIN`` is the clock pin of the rising-edge register whose arrival lies
nearest the mean of all such registers, taken at the corner where it lies
farthest. Each register's arrival is the midpoint of its early and late
latency. Macros (the memories, and the lanes at the top), clock gates and the
divider register are left out of the mean.

A budget is therefore the part of the cycle spent outside the block, counted
from the clock edge at the block's registers, whatever the depth of the
block's clock tree. The rest of the cycle is the block's, and it must also
cover the spread of its own registers around the mean. At the top the mean is
that of the top's own registers, and in flat timing through both levels it is
the mean of every register, lanes included. The top's tree puts its registers
level with the lanes' (see "Lane clock latency" below), so the two references
lie within about 10 ps of each other, and the top's outputs carry the same
hold margin as every other endpoint.

Every input has a ``BUFx2_ASAP7_75t_R`` driver and every output a 5 fF load.

Top port budgets
----------------

Maximum and minimum delays in ps, against the reference above:

.. list-table::
   :header-rows: 1
   :widths: 17 21 9 17 18 18

   * - interface
     - ports
     - mode
     - clock
     - input max / min
     - output max / min
   * - AXI4 read master
     - ``noc_*``
     - ``func``
     - ``clk``
     - 420 / 0
     - 420 / 0
   * -
     -
     - ``shift``
     - ``clk``
     - 420 / 0
     - 420 / 0
   * - face-box link
     - ``box_*``
     - ``func``
     - ``clk``
     - 300 / 0
     - 300 / 0
   * -
     -
     - ``shift``
     - ``clk``
     - 300 / 0
     - 300 / 0
   * - AXI4-Lite slave
     - ``ctl_*``
     - ``func``
     - ``clk_ctl``
     - 670 / 0
     - 670 / 0
   * -
     -
     - ``shift``
     - ``clk``
     - 670 / 0
     - 670 / 0
   * - scan
     - ``scan_in*``, ``scan_out*``
     - ``func``
     - ``clk``
     - 420 / 0, paths false
     - 100 / 0
   * -
     - ``scan_en``, ``scan_in*``, ``scan_out*``
     - ``shift``
     - ``clk``
     - 1,500 / 0
     - 1,500 / 0
   * - forwarded clock
     - ``clk_ctl_o``
     - ``func``
     - ``clk_ctl``, each edge
     -
     - 1,599.5 / 84
   * -
     -
     - ``shift``
     - ``clk``, each edge
     -
     - 4,750 / 250
   * - resets
     - ``rst_n``, ``rst_ctl_n``
     - both
     - ``clk``
     - 0, and 841.75 to the synchronizers
     -

``test_mode`` is held by case analysis in both modes and ``scan_en`` in
``func``, so they have no budget. The ``func`` budgets of ``noc_*``, ``box_*``
and ``ctl_*`` and the ``shift`` budgets of the scan ports are in the locked
limits, and the sign-off configuration adds the ``shift`` budgets of
``noc_*``, ``box_*`` and ``ctl_*`` and the ``func`` budgets of the scan ports.
The forwarded clock and the resets are constrained in the SDC alone.

In ``func``, ``scan_en`` is held at 0, so no register takes its scan input
and nothing captures a scan input. Paths from ``scan_in*`` are false there,
and the input delays stay set only to give the ports a reference. The
testbench drives new random data on the scan inputs in every cycle of every
functional run and fails on any cycle with ``scan_en`` or ``test_mode`` at 1.
With the false path the first scan input of each chain (``u_lane0/scan_in*``
at the top) has no check in ``func``, and the flow's setup check accepts
those endpoints alone as unconstrained. ``shift`` times them.

The scan outputs stay timed in ``func``, because the last register of a chain
drives ``scan_out`` in every mode. Each chain runs from ``scan_in`` through
lanes 0 to 3 and ends in the top's own registers, so the 100 ps budget leaves
most of the cycle to the path from that register to the north edge.

A reset pin may change at any moment. It reaches only the first registers of
its synchronizers: ``rst_n`` the core's, ``rst_ctl_n`` the core's view of the
control reset on ``clk`` and the control registers' own on ``clk_ctl``. Every
register behind them takes the reset at a clock edge, so no path from a
reset pin goes further. A sample that the first register takes during a
change is resolved by the second, so the paths to the first registers have
no hold check. Their setup is a bound on the wire alone, a maximum delay of
one core cycle (841.75 ps) without clock latency from an input delay of 0
against ``clk``, which keeps each pin within one core cycle of its
synchronizers in both modes. The lane's ``rst_n`` comes from a register in
the top and is a link input (see below).

Forwarded clock and bypass cell
-------------------------------

``clk_ctl_o`` carries ``clk_ctl`` to the control port's master, and the
``ctl_*`` budgets count from the mean arrival at the control registers. The
edge at the pin must therefore stay close to that mean. The port is timed as
data against ``clk_ctl`` (``clk`` in ``shift``), with a window of 5% of the
forwarded clock's period on each side: 84 ps of the divided period in
``func``, 250 ps of the 5 ns shift clock in ``shift``. Setup is checked one
period later, so its maximum output delay is the period less the window. Rise
is checked against the rising edge and fall against the falling edge.

An earlier version moved the check onto the launching edge with multicycles of
0 and -1. The sign-off did not count the forwarded edge as a path of those
multicycles and failed them as exceptions that match nothing, so the window is
now set by the delays alone.

The bypass cell ``u_clock_ao`` (an ``AO22`` of the kit) meets the divider's
output with ``clk``. Its select is static in both modes, so it cannot glitch,
but a data pin that meets a clock must have a gating check. The cell is
checked as a gate that passes its data input while ``clk`` is low, with
margins of 0. The divider changes just after the rising edge of ``clk``, so
the check holds with almost half a cycle to spare. The cell is found by its
own name, which matches exactly one cell (``*u_clock_mux*`` also matches the
select inverter).

Lane port budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - ports
     - mode
     - input max / min (ps)
     - output max / min (ps)
   * - ``band_data*``, ``band_valid``, ``hit_ready``, ``csc_*``, ``rst_n``
       in, ``band_ready``, ``hit_data*``, ``hit_valid`` out
     - both
     - 420 / 0
     - 420 / 0
   * - ``scan_in*``, ``scan_out*``
     - ``func``
     - 420 / 0
     - 420 / 0
   * - ``scan_en``, ``scan_in*``, ``scan_out*``
     - ``shift``
     - 1,500 / 0
     - 1,500 / 0

All count from the mean arrival of the lane's own registers on ``clk``.
``test_mode`` is held by case analysis in both modes and ``scan_en`` in
``func``.

Every lane port is one register-to-register hop of one cycle. The top's link
register for a lane sits in the top's area right above that lane's north edge,
and the lane's link register sits just inside that edge. All four lanes are
placed in R0 with the same abstract, and the top places the link registers of
every lane at the same position relative to it. The hop is therefore the same
wire and the same cells in all four placements. The only term that differs
between placements is the clock: the arrival at the top's link registers
against the mean arrival at the lane's registers, which the top's tree
balances.

We estimate the hop at the slow corner from the kit's slow Liberty, with the
scan register (``SDFHx1`` in LVT: 49 ps clock to output, 24 ps setup) and two
``BUFx4`` of 45 ps each at 2 fF, and add 5% for the late derate:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - path
     - outside the lane (ps)
     - inside the lane (ps)
     - total (ps)
   * - top to lane (``band_``, ``csc_``, ``rst_n``)
     - 152
     - 120
     - 272
   * - lane to top (``hit_``, ``band_ready``)
     - 120
     - 146
     - 266

With the 25 ps setup uncertainty about 545 ps of the 841.75 ps cycle are left
over in either direction. We split the cycle in half at the pin, so the input
and output delays are both 420 ps. The lane then has 396.75 ps from its pin to
a register and from a register to its pin, against 120 ps and 146 ps needed.
The top has 420 ps for its share, against 152 ps and 120 ps, so its link
registers may be clocked up to about 270 ps after the lane's mean (top to
lane) or 300 ps before it (lane to top) before setup fails. That is far more
than the 100 ps of flat skew that the specification allows, so the same
budgets hold for all four placements.

The minimum delays are 0 on both sides, so each side keeps its own hold:

- Into the lane, the top must not change the data at the pin before the
  lane's mean clock arrival. At the fast corner its path is about 65 ps
  (25 ps clock to output and two 20 ps buffers), so this holds while the
  top's link registers are clocked at most 65 ps ahead of the lane's mean,
  and the top adds delay where they are earlier.
- Inside the lane, a pin-to-register path needs the register's hold time
  and 8 ps of uncertainty plus the register's own lateness against the mean.
  The sign-off keeps port registers within 5% of the period (42 ps) of the
  mean, so one or two buffers at the fast corner cover it.
- Out of the lane, the lane's data may change at the mean arrival, and the
  top's capture path holds it.

In ``shift`` the link ports keep the same budgets against the 5 ns clock, and
the scan ports get 1,500 ps.

Lane clock latency
------------------

The top balances its tree to the lanes' registers through one latency, the
same for all four placements. The lane's abstract stage
(``flow/stages/abstract.tcl``) writes it beside the timing views, one corner a
session, as ``build/fdt_lane/abstract/fdt_lane_{SS,TT,FF}.latency``: the mean,
earliest and latest clock arrival at the lane's registers against the slew at
its ``clk`` pin, late and with the constraints' derates, clock gates and
memories left out. At the slews that the top delivers, in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - slew 0 ps
     - slew 10 ps
     - slew 20 ps
     - slew 40 ps
   * - SS, mean
     - 239.6
     - 242.6
     - 245.7
     - 250.9
   * - SS, latest
     - 255.1
     - 258.1
     - 261.2
     - 266.4
   * - TT, mean
     - 181.4
     - 184.2
     - 186.8
     - 190.5
   * - FF, mean
     - 148.2
     - 150.7
     - 152.7
     - 155.3
   * - FF, latest
     - 158.0
     - 160.5
     - 162.5
     - 165.2

The clock stage of the top reads the SS table at the mean slew of the four
lane pins once they are padded, and aims its own registers at the pins'
arrival plus that latency. The lane pins hang on long trunk wires, whose delay
falls less from SS to FF than that of the cells on the registers' own path,
so no single aim levels both corners. The registers are aimed 15 ps later at
SS (``clock_register_offset`` in ``flow/fdt_top/setup.tcl``), which leaves the
lanes about 9 ps before the top's registers at SS and 12 ps after them at FF.

The timing model's ``max_clock_tree_path`` is a different figure: the latest
register, without derates, against the pin's slew (242.95 ps at SS and 0 ps
of slew, 248.76 ps at 20 ps). Up to R11 the top read that table at 0 ps of
slew and aimed its registers at the lanes' target pin arrival instead of the
padded one. The lanes' registers then sat 26 ps after the top's at SS and
30 ps at FF, and the flat timing of the two levels drew its port reference
about 20 ps later than the top did alone.

Clock insertion limits
----------------------

``scripts/clock_closure_top.tcl`` (``make clock-closure-top``) checks the
limits flat through the hierarchy, one corner a session, with the constraints'
derates. The slow corner decides them, since the clock is latest there:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - limit
     - value
     - R18, SS
     - R18, FF
   * - insertion, latest core sink (``clk``)
     - 595 ps
     - 562.1 ps
     - 354.3 ps
   * - insertion, latest ``clk_ctl`` sink
     - 714 ps
     - 574.5 ps
     - 346.2 ps
   * - skew, core registers, memory clock pins and lane registers
     - 100 ps
     - 44.1 ps
     - 33.7 ps

Lane registers count at their pin arrival plus the latency above, so the lane
terms of these figures rest on the timing model. The top's tree aims the mean
of its core registers at the lane registers' arrival and may raise it to at
most 560 ps (``clock_target_limit``), which keeps 35 ps of the 595 ps limit
for the spread of the latest sinks. Lane pins are balanced to within 10 ps of
each other (``clock_balance_tolerance``).

IR-drop share
-------------

The specification allows 3% of static drop on each rail. The levels' drops
add, so the limits share it out:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - limit
     - setting
   * - ``fdt_lane``
     - 1%
     - ``ir_drop_pct = 1.0`` in ``signoff/fdt_lane.limits.toml``
   * - ``fdt_top``
     - 2%
     - ``ir_drop_pct = 2.0`` in ``signoff/fdt_top.limits.toml``

Memory power is counted at 2.5 mW for each ``fakeram7_64x256`` (both levels),
2.0 mW for each ``fakeram_256x128`` (lane) and 1.2 mW for each
``fakeram_256x64`` (top). The sign-off measured 0.146% in the lane and
1.21% on VDD and 1.35% on VSS in the top (R18). Both figures rest on the
memories' typical-only views and powers, so they are estimates.

What was run
------------

The sign-off read the four files at both levels, and synthesis the two
``func`` files. The figures below are the sign-off's in the release run R18
(``runs/signoff.csv``):

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run
     - checks
     - result
   * - R18, ``fdt_lane``
     - clocks, sdc, constrained, exceptions, slack in both modes at SS, TT
       and FF, with extracted parasitics
     - pass, 43,822 timed endpoints, 3 exceptions, setup +35.2 ps, hold
       +13.0 ps
   * - R18, ``fdt_top``
     - the same, with the lane's timing model in its four placements
     - pass, 68,993 timed endpoints, 8 exceptions over 28 endpoints, setup
       +20.8 ps, hold +6.5 ps

Flat timing through both levels (``make flat-timing``), which the sign-off
does not run, meets setup and hold in both modes at SS and FF on the layout
of R18. The smallest margins are +13.5 ps of setup in ``func`` at SS, in
the MAC's accumulator, and +2.1 ps of hold in ``func`` at FF, on the
``noc_arlen`` outputs, over the 8 ps hold uncertainty.

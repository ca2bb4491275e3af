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

Each file is read whole by synthesis, by the layout flow and by the sign-off.
A file sources nothing but the sign-off's clock-arrival helper, so that a copy
without its ``set_driving_cell`` line serves for the lane's timing views.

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
divider register's own output, because the tree builder stops on such a
clock. With ``test_mode`` at 1 the bypass passes ``clk`` itself, so in
``shift`` every register, the control registers included, runs on ``clk``.
Because ``scan_en`` is left free there, shift paths and capture paths are
timed in the same mode.

The two functional clocks are synchronous. Paths between them are timed as
ordinary paths, with no exception, so a core register that the control
domain reads gets one core cycle.

Every mode has a setup uncertainty of 25 ps, a hold uncertainty of 8 ps and
derates of 0.95 and 1.05 on cells and nets. The memories have typical views
only, so their cells carry 0.90 and 1.10.

Port budgets
------------

Port delays count from the mean clock arrival at the registers of their
clock. Before the clock tree that is the ideal clock. After it, the
sign-off's helper gives a reference pin at each corner. Every input has a
``BUFx2_ASAP7_75t_R`` driver and every output a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - ports
     - level
     - input (ps)
     - output (ps)
     - clock
   * - ``noc_*``
     - top
     - 0 to 420
     - 0 to 420
     - ``clk``
   * - ``box_*``
     - top
     - 0 to 300
     - 0 to 300
     - ``clk``
   * - ``ctl_*``
     - top
     - 0 to 670
     - 0 to 670
     - ``clk_ctl`` (``clk`` in shift)
   * - ``band_*``, ``hit_*``, ``csc_*``, ``rst_n``
     - lane
     - 0 to 420
     - 0 to 420
     - ``clk``
   * - ``scan_*``, shift
     - both
     - 0 to 1,500
     - 0 to 1,500
     - ``clk``
   * - ``scan_*``, func
     - lane
     - 0 to 420
     - 0 to 420
     - ``clk``
   * - ``scan_*``, func
     - top
     - 0 to 420
     - 0 to 100
     - ``clk``

In ``func`` the chains are idle, but once they are stitched the last register
of a chain drives ``scan_out``, so these are timed paths. We give them
budgets rather than a false path, which would match no path before the
chains are stitched. The lane's scan ports are split like its links. At the
top each chain ends in lane 3 and crosses the top to the north edge, so the
top's scan outputs get most of the cycle.

The lane's ``rst_n`` comes from a register in the top, so it is timed as a
link input. The top's ``rst_n`` and ``rst_ctl_n`` are asynchronous. They
have a maximum delay of one core cycle (841.75 ps, without clock latency) to
the synchronizers and no hold check. Each also has an input delay of 0
against its own domain's clock (``clk`` in ``shift``), which gives the bound
its launch point and no budget of its own.

Forwarded clock and bypass cell
-------------------------------

``clk_ctl_o`` carries ``clk_ctl`` to the control port's master, and the
``ctl_*`` budgets count from the mean arrival at the control registers. The
edge at the pin must therefore stay close to that mean. The port is timed as
data against ``clk_ctl`` (``clk`` in ``shift``), with a window of 5% of the
forwarded clock's period on each side: 84 ps of the divided period in
``func``, 250 ps of the 5 ns shift clock in ``shift``. Setup is checked one
period later, so its output delay is the period less the window:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - edge at ``clk_ctl_o``
     - output delay, max (ps)
     - output delay, min (ps)
   * - rise, against the rising edge, ``func``
     - 1,599.5
     - 84
   * - fall, against the falling edge, ``func``
     - 1,599.5
     - 84
   * - rise and fall, ``shift``
     - 4,750
     - 250

An earlier version moved the check onto the launching edge with multicycles
of 0 and -1. The sign-off did not count the forwarded edge as a path of
those multicycles and failed them as exceptions that match nothing, so the
window is now set by the delays alone.

The bypass cell ``u_clock_ao`` (an ``AO22`` of the kit) meets the divider's output
with ``clk``. Its select is static in both modes, so it cannot glitch, but a
data pin that meets a clock must have a gating check. The cell is checked as
a gate that passes its data input while ``clk`` is low, with margins of 0.
The divider changes just after the rising edge of ``clk``, so the check
holds with almost half a cycle to spare. The cell is found by its own name,
which matches exactly one cell (``*u_clock_mux*`` also matches the select
inverter).

Lane link budgets
-----------------

Every lane port is one register-to-register hop of one cycle. The top's link
register for a lane sits in the top's area right above that lane's north
edge, and the lane's link register sits just inside that edge. All four
lanes are placed in R0 with the same abstract, and the top places the link
registers of every lane at the same position relative to it. The hop is
therefore the same wire and the same cells in all four placements. The only
term that differs between placements is the clock: the arrival at the top's
link registers against the mean arrival at the lane's registers, which the
top's tree balances.

We estimate the hop at the slow corner from the kit's slow Liberty, with the
scan register (``SDFHx1`` in LVT: 49 ps clock to output, 24 ps setup) and
two ``BUFx4`` of 45 ps each at 2 fF, and add 5% for the late derate:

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

With the 25 ps setup uncertainty about 545 ps of the 841.75 ps cycle are
left over in either direction. We split the cycle in half at the pin: the
input and output delays are both 420 ps. The lane then has 396.75 ps from
its pin to a register and from a register to its pin, against 120 ps and
146 ps needed. The top has 420 ps for its share, against 152 ps and 120 ps,
so its link registers may be clocked up to about 270 ps after the lane's
mean (top to lane) or 300 ps before it (lane to top) before setup fails.
That is far more than the 100 ps of flat skew that the specification
allows, so the same budgets hold for all four placements.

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

In ``shift`` the link ports keep the same budgets against the 5 ns clock,
and the scan ports get 1,500 ps.

What was run
------------

The four files were read by synthesis and by the sign-off's early run, which
checks the clocks, case analysis, port budgets, drivers, loads, derates and
exceptions in both modes with ideal clocks:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``--early`` on ``build/fdt_lane/1_synth/fdt_lane.v``
     - lock, exceptions, constrained and sdc pass (18,958 timed endpoints)
   * - ``--early`` on ``build/fdt_top/1_synth/fdt_top.v``, with the reset
       launch points, the forwarded clock window and the gating check
     - lock, exceptions, constrained and sdc pass (30,297 timed endpoints,
       7 exceptions over 24 endpoints, with the slow view of the routed lane
       for the four lane instances)
   * - ``--early`` on a routed lane with stitched chains, built from an
       earlier version of the lane RTL (``N_WIN`` = 3)
     - lock, taps, exceptions, constrained and sdc pass (51,559 timed
       endpoints, scan ports included)

The timing group of the sign-off (``--only timing``) was also run on that
routed lane, with parasitics extracted and the clock tree built:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - result
   * - ``func`` setup, worst of SS, TT, FF
     - +38 ps (SS)
   * - ``func`` hold, worst
     - +12 ps (FF)
   * - ``shift`` hold
     - -52 ps (SS), one path from ``scan_en`` to a scan enable pin, which
       has no buffer tree yet
   * - port-register skew against the mean
     - 8.7 ps
   * - clock latency at SS, skew
     - 230 ps, 14 ps
   * - clocks, sdc, constrained, exceptions
     - pass; the reference pins of the port delays were set by the helper

The sign-off configurations used for these runs carry port entries for the
lane and for the top's ``scan_*`` ports in ``func`` and its ``noc_*``,
``box_*`` and ``ctl_*`` ports in ``shift``, with the budgets above.

The top's timing with a clock tree and flat timing of the lanes in their
four placements were run on the routed top and lane, and their figures are
in the top floorplan document (sections "Run on the synthesized top" and
"Flat timing"). Through the lane pins, hold is at least +56 ps at FF in
both modes, so the link budgets hold there. Setup through lane 0's pins
misses by 80 ps at SS in ``func``, on the path from ``scan_in[0]`` to the
lane's first scan register, which carries delay cells from hold repair in
``shift`` on top of the 420 ps input budget. The whole sign-off of the top has not been run.

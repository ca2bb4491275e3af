Integration notes
=================

These notes are for the team that places ``fdt_top`` in the SoC. The ports and
registers are in ``doc/interface.rst``, the floorplan in ``doc/floorplan.rst``
and ``doc/floorplan_top.rst``, and the port budgets in ``doc/constraints.rst``.

Hand-off views
--------------

``make views`` builds every view from a clean checkout. Nothing below is
committed: the views are rebuilt from the RTL, the constraints and the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``build/fdt_top/6_final/final.gds``
     - assembled GDS of the top, with the four lane placements merged in
   * - ``build/fdt_top/6_final/final.v``
     - routed netlist of the top (lanes as instances of ``fdt_lane``)
   * - ``build/fdt_top/6_final/*.spef``
     - extracted parasitics of the top, one file for each corner
   * - ``build/fdt_lane/abstract/fdt_lane.lef``
     - lane abstract (pins on M5 on the north edge, supplies on M6)
   * - ``build/fdt_lane/abstract/fdt_lane_{SS,TT,FF}.lib``
     - lane timing models, each written in a session of its own
   * - ``build/fdt_lane/6_final/final.gds``, ``final.v``, ``*.spef``
     - the lane's layout, netlist and parasitics, for flat timing
   * - ``constraints/fdt_top_func.sdc``, ``constraints/fdt_top_shift.sdc``
     - the top's constraints in the two modes

Clocks
------

- ``clk`` is the only clock input: 1,188 MHz (841.75 ps). The clock pin is on
  the west edge at the height of the strip above the lanes, so the trunk runs
  straight along the strip.
- ``clk_ctl_o`` forwards the control clock (``clk`` divided by two). The
  control port's master must clock the ``ctl_`` signals with it. The
  ``ctl_`` budgets (670 ps) are taken against this clock.
- In ``shift`` mode (``test_mode`` = 1) the divider is bypassed and
  ``clk_ctl_o`` carries ``clk``.

Resets
------

- Power-up and every system reset: assert ``rst_n`` and ``rst_ctl_n``
  together, release ``rst_n`` first and ``rst_ctl_n`` at least 16 core cycles
  later. The NoC is reset with a system reset.
- Either reset may also be used alone; the specification gives what each
  clears. ``STATUS.CORE_RESET`` shows the core domain in reset.
- Both resets are asserted asynchronously and released through synchronizers,
  so their release needs no timing at the pins beyond one core cycle.

NoC port
--------

The AXI4 read master drives ARADDR, ARLEN, ARVALID and RREADY only. The
integration ties ARSIZE to 3'b100, ARBURST to INCR, ARID to 0, ARLOCK to 0,
ARCACHE to 4'b0011, ARPROT to 3'b000 and ARQOS to 0. The master keeps at most
eight bursts outstanding, each of 1 to 3 beats, and never crosses a 4 KB
boundary. It needs read data in order.

Test
----

- Four scan chains run from ``scan_in[j]`` through the top's registers and
  chain ``j`` of lanes 0 to 3 to ``scan_out[j]``. The kit's scan register has
  only an inverted output, so a chain inverts at every register: a pattern
  comes out inverted when the chain length is odd.
- Shift runs at 200 MHz with ``test_mode`` and ``scan_en`` at 1. Capture runs
  with ``test_mode`` at 1 and ``scan_en`` at 0. Both are timed in the
  ``shift`` mode.
- The memories are disabled while ``test_mode`` is 1.

Power
-----

- VDD and VSS are fed from bump points on M9, 50 um apart or closer. M8 and M9
  carry power only.
- The static drop allowed is 3% of the supply on each rail: 2% in the top and
  1% in a lane. The memory powers used are 2.5 mW for each 64x256, 2.0 mW for
  each 256x128 and 1.2 mW for each 256x64.

Floorplan
---------

- The ISP statistics block takes the notch at the northeast corner (40% of the
  width, 35% of the height). No cell, wire or strap of ``fdt_top`` lies in the
  notch.
- ``box_`` pins are on the notch's west and south edges near the inner
  corner, so the link to the statistics block is short.
- ``noc_`` and ``ctl_`` pins are on the west edge, and scan and test pins on
  the north edge.
- The top routes on M1 to M7 and crosses the lanes only on M7.

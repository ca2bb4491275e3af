R06: the real top to an assembled GDS
=====================================

The top's own netlist (43,441 logic cells) was placed with the lane abstract
of R05 on a die of 536.112 x 393.120 um and routed to a GDS with the four lane
placements merged in. The staging memories moved from the west edge to a row
above the lane fences, because at the edge placement missed setup by 132 ps
on the memory-to-lane reads.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - utilization
     - cell area (um2)
     - hold buffers
   * - global placement
     - -59.4
     - -1.65
     - +34.1
     - 68.5%
     - 7,857
     -
   * - clock tree
     - -239.8
     - -46.4
     - +10.0
     - 69.1%
     - 9,064
     - 794 um2
   * - route, final
     - -527.6
     - -143.5
     - +10.3
     - 69.6%
     - 9,945
     - 1,655 um2 (16.6%)

Global placement overflow was 0.0995, global route had none, and detailed
routing left two M2 end-of-line markers at one register of the
multiply-accumulate unit (the sign-off counts three).

Clock closure, routed, with extracted parasitics
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - sinks
     - insertion SS / FF (ps)
     - hold SS / FF (ps)
   * - top registers, mean
     - 503.8 / 311.9
     - +32.8 / +10.3
   * - ``clk_ctl`` registers, mean
     - 442.5 / 244.0
     -
   * - lanes 0 to 3
     - 512.7 to 519.3 / 331.9 to 336.7
     - at least +104 / +56.9
   * - staging memories
     - 514.8 to 535.6 / 316.0 to 327.7
     - +100.1 / +27.7
   * - tracker memories
     - 601.3, 605.2 / 364.1, 367.5
     - +143.5 / +32.5

Insertion (605.2 ps against 595) and skew (145.5 ps against 100) fail at SS,
both set by the tracker memories, whose clock buffers land about 100 ps late.

Flat timing and sign-off
------------------------

``make flat-timing BLOCK=fdt_top`` with each lane's parasitics on its
instance gave, setup and hold WNS:

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - FF
   * - func
     - -527.6 / +14.9
     - +53.3 / +10.3
   * - shift
     - +149.1 / -182.3
     - +137.7 / -80.6

A sign-off run of slack, electrical, placement, macros, grid and routing
passed placement, grid and macros, and failed:

.. code-block:: text

   slack       setup func/SS -533.6 ps (788 endpoints), func/TT -54.9 ps (26)
   electrical  ctl_arvalid, ctl_awvalid, ctl_wvalid reach logic with no port buffer
   routing     3 M2 end-of-line markers

Diagnosis: the worst setup paths run from the control registers into the core
(``commit_req`` to ``lane_write_data``) and carry 400 to 600 ps of hold
buffers. Hold repair ran the slow and fast corners together and also in shift
mode, where the control registers still arrive 100 to 150 ps early because the
bypass path was not balanced; timed with one corner loaded the same paths show
+217 to +324 ps of hold at FF, so most of the padding is not needed. The shift
hold miss is the ``clk_ctl_o`` window. Next: balance the control clock in
shift mode, run hold repair one corner a session, buffer the three ``ctl_``
inputs, move the tracker memories' clock taps, and clear the M2 markers in
the ECO stage.

Not run at the top: IR drop, power, DRC, LVS, the logic checks, gate
simulation and the levels check.

Clock closure
=============

The core clock ``clk`` enters the top on its west edge and runs along an M6
trunk of repeaters to the lane taps, the register tap and the divider's tap
(``doc/floorplan_top.rst``). Each lane's ``clk`` pin takes the trunk through
pad buffers that bring the four pins level, and inside the lane its own tree
of about 245 ps at SS reaches 8,258 registers. The top's registers, its six
memories and the control registers on ``clk_ctl`` hang on taps of their own,
which the clock stage pads until their mean arrival matches the lanes'
registers (``doc/constraints.rst``, "Lane clock latency").

The record below is read flat: both levels' routed netlists, the top's
extracted parasitics, and the lane's own parasitics under each of its four
placements, in the functional mode with the constraints' derates, one corner
a session. Arrivals are late, at the rising edge. The tables are written by
``scripts/clock_closure_flat.tcl`` (``make clock-closure-flat``), which also
holds the figures to the targets, and copied here by ``make
clock-closure-doc``. The tables below are those of the release run R18
(``runs/r18_release.rst``, commit 9d658af).

Columns
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - meaning
   * - insertion
     - latest clock arrival in the group, from the edge at the ``clk`` port
   * - vs core
     - mean arrival of the group less the mean of the top's core registers
   * - spread
     - latest less earliest arrival within the group
   * - hold
     - worst hold slack through a lane's ``band_``, ``hit_`` and ``csc_``
       pins, at a memory's input pins, or at the group's registers
   * - top hold
     - area of the top's hold buffers in front of that lane's or memory's
       inputs (for the core registers, all of the top's hold buffers)
   * - own hold
     - area of the hold buffers inside one lane

The second table gives each placement's use of what the lane hands over:
the pin's slew, the mean register latency that the lane's table gives at
that slew ("handed") against the one measured in place, and the part of the
420 ps link budgets that the top's side uses on the inputs into the lane
and the outputs out of it, with what is left.

Slow corner
-----------

.. literalinclude:: clock_closure_SS.txt
   :language: none

Fast corner
-----------

.. literalinclude:: clock_closure_FF.txt
   :language: none

One latency and one set of budgets
----------------------------------

The lane hands over one latency table and one set of link budgets (420 ps on
each side of the pin, in both directions, against the lane's mean register
arrival). All four placements use the same abstract in R0, the same pad
buffer at the pin and link registers at the same position relative to the
lane, so their rows differ only by the trunk's wire to each pin. At every
placement the latency measured in place lies within 2 ps of the handed one
at both corners, and the links' hold slack is 90 ps or more at SS and 59 ps
or more at FF.

The top's side of the inputs uses the most at ``u_lane1``, 366.7 ps of the
420 ps at SS, on ``band_data``, which has the lowest link setup slack of that
placement (``make lane-links``). The other placements use 251 to 281 ps on
their inputs and 260 to 297 ps on their outputs.

Lanes 2 and 3 sit in the arm of the L under the notch, at the far end of the
trunk from the clock port on the west edge. At the clock stage their pins
arrived within 0.7 ps of lanes 0 and 1 with no pad buffer at any of the four
pins, and routed they sit 8.5 and 9.5 ps before the core registers at SS
against 8.5 and 7.8 ps for lanes 0 and 1. Lane 3 is the farthest from the
top's logic, yet its links keep more setup slack than lane 1's and its hold
slack (91.9 ps at SS, 59.5 ps at FF) is in line with the others. Neither lane
needs a latency or a budget of its own.

``clk_ctl``
-----------

The control registers run on ``clk`` divided by two, from a divider
register on its own tap beside the register tap. The clock stage pads the
control taps to the same target as the core registers, so in the functional
mode a core-to-control path sees the same edge on both sides. The
``clk_ctl registers`` row gives their insertion, their mean against the core
registers and their spread; the insertion limit is 714 ps.

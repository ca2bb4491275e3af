R24: resets that act at clock edges
===================================

Two faults were found in release 2.0's RTL. A core reset within five cycles
after a frame's end record moved dropped ``FRAME_DONE``, and one two cycles
after an error beat's use dropped ``BUS_ERROR``, because the frame
controller's event registers were cleared by the core reset before a
``clk_ctl`` edge took them. And the reset synchronizers were cleared by the
pins at once, so a pin falling just before an edge reached some of the
registers that the reset does not clear (the frame controller's copied
settings and cascade write, the NoC master's address, length and burst
count) and not others, through logic that includes the reset.

The change is RTL and constraints only, laid out afresh at the top. The
lane's RTL and scripts did not change, and its layout is R22's. Layouts and
sign-off ran in the working build at ``THREADS=8``.

RTL
---

- 1b0eaed: each synchronizer is two plain registers, so every reset changes
  only at a clock edge. ``rst_ctl_n`` gets a second synchronizer on ``clk``
  for the core, which runs while the divider is stopped. The system reset is
  both synchronized resets together. The frame controller keeps an end
  record that has moved owed a ``FRAME_DONE`` until the frame's figures are
  written, and a core reset that comes first raises the event. The event
  registers are cleared only by a system reset.
- 1323604: the core's view of the control reset also holds while the
  control registers' own synchronizer does. The design review of the
  change showed that a ``rst_ctl_n`` pulse over one ``clk_ctl`` edge ended
  the core's view before the control registers cleared
  (``doc/design_review.rst``, row 24).
- 054ec71: the core reset lasts two edges longer than its synchronizer
  holds it. The bench's short core resets (one to three edges while hits
  arrive) failed 3 of 12 on 1b0eaed, for example::

     core reset of 1 edges while hits arrive, trial 3: the next frame, without a band, counts 2 hits and 1 detections

  The lanes take the reset two edges after the top's units. With the old
  synchronizers any pulse held the top for at least three edges, which
  covered that lag.
- f6d1f6a: no commit acknowledge reaches the control side while the core
  reset holds. A bench probe found a commit answered OKAY but never written
  when the core took it at the edge before the reset acted, on release 2.0
  as well::

     commit waiting for a frame whose end record moves at M, rst_n first 0 at M + 3, clk_ctl rising at M: the commit was answered, but the word check frame finds 8 hits, so a lane lacks the word

Constraints: the reset pins now reach only the synchronizers' first
registers, so their bound of one core cycle ends there, and the hold check
from them stays off. The synchronizers are kept out of the scan chains by
name, since they are no longer asynchronous cells.

Checks written for it
---------------------

``make check-reset-edges`` binds a watch on each reset input of the units
that keep registers their reset does not clear, or take the other domain's
reset, and fails on a change away from a rising edge of ``clk``. On release
2.0 all four runs fail (1,343, 97, 34 and 34 changes off an edge); on this
RTL none. The bench's ``core_reset`` and ``ctl_reset`` runs gained the
cases of ``doc/verification.rst``: ``FRAME_DONE`` with the reset acting from
one edge before to eleven after the record's move, ``BUS_ERROR`` around a
beat's use, both at each ``clk_ctl`` phase, each reset an eighth of a period
before a frame start, a commit and a burst, short core resets, commits
taken as a core reset starts, and control resets at the end of a frame and
with a read open. On release 2.0 the two runs fail.

Sign-off
--------

``make signoff THREADS=8`` on f6d1f6a with the bench of e2981ba::

   SIGNOFF PASS fdt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 16, recorded as 28 (within 0.02)
           fail wire_length_um: 6.3648e+05, recorded as 6.512e+05 (within 1.3e+04)
   SIGNOFF FAIL fdt_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

Every other top check passed, and so did every script of ``make signoff``:
clock closure, lane links, flat timing, scan shift, floorplan, spares, the
four-state power-up check, the enable duty check and the reset edge check.
The record check holds the main figures to the last recorded run, R22's.
The reset pins used to reach the whole design through the synchronizers'
clear pins, and now end at 16 endpoints (28 before). The top routed with
2.3% less wire. Both moved with the change, so they were recorded with
``signoff run signoff/fdt_top.toml --only constrained,exceptions,routing
--record`` (608a069). The release run R25 then compares every figure.

The bench grew after this run (8b88456: exact reset lengths, the short
resets and late commits in the sign-off runs, control resets at the end of
a frame). The RTL and layout did not change, and R25 runs the whole
sign-off with that bench.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R22 (2.0)
     - R24
   * - top setup / hold, sign-off
     - +19.3 / +8.0 ps
     - +17.1 / +6.7 ps (hold at shift FF)
   * - lane setup / hold, sign-off
     - +15.8 / +12.6 ps
     - same layout, same figures
   * - flat ``func`` SS setup / hold
     - +9.3 / +6.5 ps
     - +10.1 / +4.1 ps
   * - flat ``func`` FF setup / hold
     - +47.4 / +7.7 ps
     - +49.5 / +5.0 ps (``box`` outputs)
   * - flat ``shift`` SS setup / hold
     - +232.3 / +34.2 ps
     - +251.0 / +30.7 ps
   * - flat ``shift`` FF setup / hold
     - +264.0 / +9.6 ps
     - +260.6 / +6.7 ps (``box`` outputs)
   * - skew SS / FF, flat
     - 72.0 / 58.4 ps
     - 73.2 / 65.8 ps
   * - insertion delay SS, core / ``clk_ctl``
     - 551.3 / 553.9 ps
     - 533.9 / 557.8 ps
   * - top hold buffers
     - 4.28%
     - 3.63% (311.7 um2)
   * - top SLVT
     - 9.1%
     - 8.2%
   * - top cell area
     - 8,675 um2
     - 8,585 um2
   * - workload power, engine
     - 221.33 mW
     - 221.12 mW
   * - static IR drop, top VDD / VSS
     - 1.22% / 1.12%
     - 1.22% / 1.09%
   * - scan registers, top
     - 12,900
     - 12,903 (chains 11,477 and three of 11,478)
   * - coverage, lines / branches, top
     - 98.84% / 97.09%
     - 98.84% / 97.10%
   * - mutants, all / control, top
     - 29 / 20
     - 29 / 20 (survivor 21)

The hold margins at FF fell by 2.7 to 2.9 ps on the ``box`` outputs in flat
timing, where the top's ECO stage pads to 40 ps of hold on its own timing
(``README.md``, weaknesses). Hold buffers fell with the new placement, and
the cause was not traced further. The three new scan
registers are the frame controller's owed ``FRAME_DONE`` and the two
registers that lengthen the core reset.

Not run here: the hand-off views (R25 builds them), the TT timing model
against flat timing, and the lane's mutants on the grown bench.

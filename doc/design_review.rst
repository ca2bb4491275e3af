Design review
=============

The plan was read against the requirements by readers who had no part in it,
in three readings (ordinary operation; limits, errors and mode changes; the
budgets), and later in a second review of the plan. Each finding below came
with a failing case. The fix is in the specification, and the last column
names the bench run, assertion or layout run that covers it. Bench runs are
the ``+test=`` entries of ``designs/fdt_top.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - high
     - The square sums followed the builder, not the window row. With a
       64-row buffer the builder could run 63 rows ahead, and the
       normalizer then used rows ``y + 39`` to ``y + 62``.
     - The builder runs at most 8 rows ahead. Sliding 24-row square sums per
       window offset are queued 8 deep with their window row.
     - ``long_band`` (100 rows or more, one window row walks all stages),
       ``workload``; an assertion in the lane that the normalizer in use
       carries the current window row.
   * - 2
     - high
     - The verdict latency was counted from the first rectangle. A
       three-rectangle stage-end word issues its last rectangle two cycles
       later, so a row write or normalizer read pushed the verdict to 13 or
       14 cycles.
     - Count from the stage-end word's read. No row write or normalizer read
       from that read until the last rectangle's memory read. Stage
       accumulate and compare merged.
     - An assertion in the lane (verdict at most 12 cycles after the
       stage-end read) in every run; ``long_band`` and ``workload`` mix
       two- and three-rectangle stage-end words with row writes.
   * - 3
     - high
     - At power-up the divider was held while both resets were asserted, so
       the control registers stayed unknown and ``noc_arvalid`` went
       unknown.
     - Both resets together are a system reset, released ``rst_n`` first and
       ``rst_ctl_n`` at least 16 core cycles later. Only a system reset
       clears the divider. The core ignores the control registers while the
       control domain is in reset.
     - ``system_reset``; the four-state power-up simulation
       (``make sim-xcheck``).
   * - 4
     - high
     - A core reset dropped ``noc_arvalid`` without a handshake, and beats of
       bursts issued before the reset became band rows.
     - The address register and the outstanding count are cleared only by a
       system reset. The handshake completes, ``noc_rready`` is 0 in reset,
       and old beats are drained and discarded.
     - ``core_reset`` (reset with bursts outstanding and ``noc_arready`` held
       low); AXI4 checkers on ``noc_`` in every run.
   * - 5
     - high
     - Cascade words were assembled in the core domain, so a control reset
       after 2 of 4 writes shifted every later word, and a cascade write
       during a core reset was lost.
     - Words are assembled and the lane configuration held in the control
       domain. Lanes get whole words. The configuration is sent at every
       frame start. Cascade commits wait while the core is in reset.
     - ``ctl_reset`` (reset in the middle of a word), ``core_reset`` (commit
       held during the reset), both followed by detection compared with the
       model.
   * - 6
     - medium
     - Clock insertion of 550 ps mean left 17 ps for skew under the 595 ps
       limit, and the trunk to lane 3 (about 470 um) took up to 500 ps with
       the platform's clock wire resistance.
     - Mean of 500 ps (260 in the top, 240 in the lane). LVT trunk on M6 with
       a non-default rule and M6's resistance for clock wires. Clock pin on
       the west edge at strip height.
     - Flat clock report per lane placement and per top memory, at the clock
       tree stage and on the routed design (``runs/``).
   * - 7
     - medium
     - A lane outline from the first synthesis ended at 55 to 60% after scan
       and routing, and the strip above lanes 2 and 3 came out under 30 um.
     - Outline from 1.25 times the synthesized area with scan at 54%, and
       the die height from the lane height plus the strip.
     - The floorplan check in CI (utilization, strip height, channels) and
       the routed lane's utilization in ``runs/``.
   * - 8
     - medium
     - A full raster of about 6,200 bands in the same queue as the tracking
       bands starved the live tracks for two frames.
     - Raster bands come from a resumable cursor at the lowest priority, and
       tracking bands go first at every band boundary.
     - ``track`` (several frames, raster quota smaller than a pass, tracks
       held in every frame).
   * - 9
     - low
     - A radix-2 root took about 24 cycles, and a short first stage stalled
       the walker 8 cycles a row.
     - Radix-4 root, one window row ahead, with a valid flag.
     - ``long_band`` (first stage of two two-rectangle features) and the
       workload's slot use.
   * - 10
     - low
     - At level 0 the last band of a row evaluated windows past the row end.
     - A window mask in the band header.
     - ``window_mask`` (a level whose window count is not a multiple of
       ``N_WIN``, a face at the right edge).
   * - 11
     - low
     - Lane pins on M6 cannot sit on the north edge, since M6 runs
       horizontally.
     - North-edge pins on M5 only.
     - Pin layer and side check in the floorplan check in CI.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 12
     - high
     - Two staging banks fed about one lane at a time. A lane whose builder
       was 8 rows ahead held the link and blocked its bank, so about 1.1 of
       four lanes worked (27% slot use against the 80% goal).
     - One queue per lane in the four staging memories, each with its own
       pointers, filled while it has room. Fills and reads share each bank's
       port cycle by cycle.
     - ``workload`` (``FIGURE slot_use_pct``).
   * - 13
     - high
     - Links registered at both ends had no transfer rule: with the usual
       AXI rule a beat was taken twice, and a sender that advanced on its
       registered ready lost the beats already in flight.
     - The sender loads a beat only while its registered copy of ready is 1,
       the receiver takes every valid beat, and ready falls while there is
       still room for the three beats in flight.
     - Every bench run compares the results with the model, so a lost or
       repeated beat shows as a wrong box or hit count; random back-pressure
       on ``box_`` and ``noc_`` in ``basic`` and ``track`` makes lanes stall.
   * - 14
     - high
     - The raster ran only with no live track or after a track was lost, so
       a second face entering while one was tracked was never found.
     - The raster runs in every frame at the lowest priority, and wraps at
       the end of the pyramid. A larger quota applies with no live track or
       after a loss.
     - ``track`` (a face enters while another is tracked).
   * - 15
     - medium
     - The group table had no capacity or overflow rule; holding ``hit_``
       for a full table blocked the band-done record and hung the frame.
     - 64 groups. A hit that needs a new group in a full table is dropped and
       ``GROUP_OVERFLOW`` is set. ``hit_`` is never held for a group.
     - ``overflow``.
   * - 16
     - medium
     - Scan capture ran in neither timed mode, and the divider bypass moved
       the control registers' launch by the divider's clock-to-output.
     - The ``shift`` mode holds ``test_mode`` at 1 and leaves ``scan_en``
       free, so shift and capture paths are both timed with the bypass.
     - Sign-off timing in ``shift`` mode at both corners.
   * - 17
     - medium
     - With no confirmed track the top sent nothing, so the ISP could not
       tell an empty list from a frame still in progress.
     - Every frame's list ends with an end record carrying the frame tag and
       the number of boxes, sent also when the number is 0.
     - Every bench run compares the end record; ``track`` has frames with no
       confirmed track.

Review of the lane throughput change
------------------------------------

The walker's early drop of dead rows, the builder's memory-bound row limit and
the two-result normalizer (``runs/r02_slot_use.rst``) changed the lane's plan,
so they were read again by a reader who had no part in them, against the
requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 18
     - medium
     - As written, the walker fetched word 0 of the next row in the drop
       cycle unconditionally. With a one-feature first stage and a next band
       whose 24th row had not arrived, the stage-end read blocked the row
       write that its own normalizer waited for.
     - Word 0 is fetched only when the next row can start (normalizer ready,
       band held, sequencer slot free). The RTL already did so.
     - Specification text; the lane's verdict and grant assertions in every
       bench run.
   * - 19
     - low
     - A dropped stage-end word never reaches its last rectangle's read, so
       the grant blackout as written never ended.
     - The blackout also ends when the word is dropped. The RTL already did
       so.
     - Specification text; grant assertion in the lane.
   * - 20
     - low
     - Between window rows the top row ``w`` of the builder's bound was
       undefined, and a short band between two others could stall the
       builder.
     - ``w`` is the next window row between rows, and short bands are stepped
       past. The RTL already did so.
     - Specification text; ``window_mask`` and ``long_band`` runs.
   * - 21
     - low
     - Row urgency counted from the row under evaluation, so at a band
       boundary the next band's rows waited until the last row of the
       current band ended (about 17 idle cycles at every boundary).
     - Urgency counts from the next window row to start.
     - RTL change in the builder; ``workload`` cycles 89,058 before and
       88,884 after, all runs passing.

Review of the reset change
--------------------------

Two faults were found in release 2.0's RTL: a core reset within five cycles
of a frame's end record dropped ``FRAME_DONE`` (and one after an error beat
dropped ``BUS_ERROR``), and the reset synchronizers, which the pins cleared at
once, let a reset's assertion reach registers that it does not clear at
different edges. The change that mends them (synchronizers that assert at
clock edges, event registers cleared only by a system reset) was read by a
reader who had no part in it, against the requirements and the reset
sections of the specification, the interface note and the integration notes.
The bench rows are the ``+test=`` runs, and ``check-reset-edges`` is the
bound check of ``make check-reset-edges``.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 22
     - high
     - A reset pin falling just before an edge at which the frame controller
       starts a frame or commits a word, or the NoC master issues a burst,
       reached some of the registers that the reset does not clear and not
       others (copied settings, cascade address, burst count).
     - Every synchronizer asserts and releases at edges of its clock. The
       core sees the control reset through its own synchronizer on ``clk``.
       The reset pins are timed only to the synchronizers.
     - ``check-reset-edges`` (fails on 2.0 at every watched input);
       ``core_reset`` and ``ctl_reset`` with each reset an eighth of a period
       before such an edge.
   * - 23
     - high
     - A core reset within five cycles after the end record moved cleared
       the frame controller's event registers before a ``clk_ctl`` edge took
       ``FRAME_DONE``; the same for ``BUS_ERROR`` two cycles after the beat's
       use.
     - An end record that moved is owed its event until the frame's figures
       are written, and a core reset that comes first raises it. The event
       registers are cleared only by a system reset.
     - ``core_reset``: reset acting from one edge before to eleven after the
       record's move, and around an error beat, at both ``clk_ctl`` phases.
   * - 24
     - high
     - A ``rst_ctl_n`` pulse that spans one ``clk_ctl`` edge reached the
       control registers two ``clk_ctl`` edges late, after the core had
       stopped seeing it, so the core could start a pending frame or write a
       waiting commit at the edge at which they cleared.
     - The core sees the control reset until the control registers' own
       reset has ended too.
     - ``ctl_reset``, a pulse over one ``clk_ctl`` edge at a frame's end.
   * - 25
     - high
     - With the synchronizers asserting at edges, a ``rst_n`` pulse of one or
       two edges held the top in reset for as many edges, and ended before
       the hits that the lanes, reset two edges later, had sent.
     - The core reset is held two edges longer than its synchronizer.
     - ``core_reset``, core resets of one to three edges while hits arrive.
   * - 26
     - high
     - A commit that the core took at the edge before a core reset acts was
       dropped by the lane ports while the control side could still answer
       it. Seen on 2.0 as well.
     - No acknowledge reaches the control side while the core reset holds,
       so the word is written again after the reset.
     - ``core_reset``, a commit taken at each edge around a core reset's
       start, at both ``clk_ctl`` phases.
   * - 27
     - high
     - The overlap that makes a system reset was not defined in the
       integration notes, so a NoC reset with two resets that overlap
       between edges, or two resets that meet within an edge, could leave the
       burst count wrong.
     - Both pins 0 at one ``clk`` edge make a system reset. The integration
       notes ask for two core cycles of overlap with a NoC reset, or more
       than one core cycle between the two resets otherwise.
     - Documents; ``system_reset`` holds both low for 12 core cycles.
   * - 28
     - medium
     - A transfer at the edge at which a reset acts is still taken at the
       port. A control request or response then is lost, and its master
       would wait.
     - The interface note gives the outcome at each port, and the
       integration notes ask for the control port's master to be reset with
       ``rst_ctl_n``. The same held at the first reset edge of 2.0.
     - Port checks in every run; ``ctl_reset``, a read pending as the
       control reset acts.
   * - 29
     - low
     - Edge counts in the reset notes had no meaning for pulses shorter than
       three edges; the ``ctl_*`` outputs at power-up, the NoC master's kept
       registers, the value of read data across a core reset and the
       ``STATUS.CORE_RESET`` window were not given.
     - The notes count every edge from each low edge of the pin and give
       the missing outcomes.
     - Documents; port checks in every run.

Short resets
------------

Release 2.1 was worked through with each port's partner reset by the same pin
as the top, as the integration notes ask of the control port's master and of
the NoC. The synchronizers make the top act two edges after its pin, so a
partner that leaves reset with a short pulse can meet the port before the
top's reset has acted. Each case below holds for the pulse lengths given and
not for three edges or more. Gating the ports' outputs with the
synchronized resets would mend rows 30 and 32, and row 31 at two edges, but
not row 31 at one edge: at the master's first edge out of reset only a
synchronizer's first register, or a register on ``clk`` read half a control
cycle before that edge, knows of the reset. A least low time is needed
either way, and one of three edges mends every row with the signed-off
layout unchanged, so the fix is in the notes.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 30
     - high
     - ``rst_ctl_n`` 0 at one ``clk_ctl`` edge E, with the control master
       reset by it: a write and a read raised after E + 1 are taken at E + 2,
       where the control registers are in reset, and never answered.
     - The integration notes ask for ``rst_ctl_n`` 0 at three or more
       ``clk_ctl`` edges where the master is reset with it, and the
       interface note gives what a shorter pulse does.
     - Documents. No run resets the control master with the pin.
   * - 31
     - high
     - ``rst_ctl_n`` 0 at one or two ``clk_ctl`` edges while a read or write
       response waits for its ready: ``ctl_rvalid`` or ``ctl_bvalid`` is
       still 1 at the master's first edge out of reset.
     - As row 30.
     - Documents. No run resets the control master with the pin.
   * - 32
     - high
     - Both pins and the NoC's reset 0 at two ``clk`` edges while bursts are
       issued: a burst loaded at the edge before the system reset acts is on
       ``noc_ar*`` at the NoC's first edge out of reset, its beats take the
       cleared outstanding count below 0, and no read is issued again.
       Row 27's overlap of two core cycles was too short.
     - The integration notes ask for both pins and the NoC's reset 0 together
       at three or more ``clk`` edges.
     - Documents. ``system_reset`` holds both pins low for 12 core cycles.
   * - 33
     - medium
     - ``rst_n`` 0 at one or two ``clk`` edges with a box receiver reset by
       it: the record that waited before the reset is still offered at the
       receiver's first edge out of reset.
     - The integration notes ask for three ``clk`` edges where the receiver
       is reset with ``rst_n``.
     - Documents. The bench's box receiver has no reset.

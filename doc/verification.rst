Verification
============

Two self-checking benches test the design at its ports, against the
reference model in ``model/``. The top's bench (``tb/fdt_tb.sv``) runs
``fdt_top`` with its four lanes and plays the AXI4 slave, the control-port
master and the face-box sink. The lane's bench (``tb/lane/fdt_lane_tb.sv``) runs one
``fdt_lane`` in place of the top's link registers, because the lane is handed
over as a block of its own. Neither reaches inside the design. The sign-off
runs both on the RTL, on the synthesized netlist and on the routed netlist,
and draws its mutants against them.

The model writes every test input and expected result into ``tests/cases/``:
``model/gen_cases.py`` the top's cases and ``model/gen_lane_cases.py`` the
lane's (``lane_*``). CI regenerates both and compares them with the
committed files.

Benches at sign-off
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - level
     - main bench
     - other runs
   * - ``fdt_top``
     - the top's bench, 12 runs (``designs/fdt_top.json``)
     - the six faults of the miss count, as ``[[fault]]`` in
       ``signoff/fdt_top.toml``
   * - ``fdt_lane``
     - the lane's bench, 10 runs (``designs/fdt_lane.json``)
     - the top's 12 runs with the lane in place, as ``[[extra_bench]]`` in
       ``signoff/fdt_lane.toml``

The sign-off counts coverage and mutants at a release on the main bench
alone, so each level's main bench is its strongest. For the lane that is its
own bench, which reaches what the top never sends (mask 0, short and
skipped bands, hit-count saturation, long stalls of ``hit_ready``). The
in-place runs still run at every sign-off of the lane, and the top's own
sign-off simulates all four lane copies as RTL.

Coverage and mutants, counted on the main bench alone as at a release, in
the release run R18 (``runs/r18_release.rst``), the same as in R15 and R16:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - level
     - lines
     - branches
     - mutants, all (bar 26 of 30)
     - mutants, control (bar 14 of 20)
   * - ``fdt_top``
     - 98.75%
     - 96.92%
     - 28 of 30, survivors 20, 27
     - 20 of 20
   * - ``fdt_lane``
     - 99.28%
     - 97.85%
     - 30 of 30
     - 18 of 20, survivors 93, 94

Release 1.2 ran the top's bench on the patched copy of the sources, with
the patched cases. In R19 it reached 98.84% of lines and 97.09% of
branches, and caught 28 of 30 mutants (survivors 20 and 27, as before) and
20 of 20 control mutants. ``equiv`` proved the ECO's routed netlist against
the netlist synthesized from the patched RTL, and ``rtl`` against the
patched RTL, with 8 of 40,809 compare points in the MAC's multiplier
resting on random cycles as in release 1.1. Main now holds the change in
its sources, so the top's own sign-off covers it.

In R14, with the top's runs alone as its bench, the lane reached 97.96% of
its lines and 95.71% of its branches, and 26 of 30 and 14 of 20 mutants.

Top bench
---------

The runs are those of ``designs/fdt_top.json``: a sustained two-frame
workload, which measures slot use and gives the activity for power, and
runs for tracking, window masks, long bands, group overflow, each reset
alone in mid-traffic, bus errors, exact arithmetic and a cascade whose
stage ends at word 0. AXI4 protocol assertions watch ``noc_*`` in every run.

From release 1.2 the bus-error run plays the ``misses`` case, in which one
track goes without a detection from frame 2 until it is dropped in frame 18,
and another misses four frames and is found again, so that their box records
carry every miss count from 0 to 15. ``MAX_MISSES`` is 15 and then 0, and both
tracks are dropped at the end. The sign-off allows twelve runs, so this case
took the place of ``basic`` in the bus-error run rather than adding a
thirteenth. ``basic`` still runs in four others.

Resets
~~~~~~

Each reset pin is sampled by two registers on a clock of its own domain.
The registers behind ``rst_n`` are in reset at the second, third and fourth
``clk`` edge after every edge with the pin at 0, because the core reset is
held two edges longer than the pin is seen low. The control registers are
in reset at the second ``clk_ctl`` edge after every ``clk_ctl`` edge with
``rst_ctl_n`` at 0. The port checks (``tb/fdt_port_checks.sv``) keep the
pin values of the last six ``clk`` edges and the last four ``clk_ctl``
edges, and hold the outputs to the interface note at every edge:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - output
     - checked
   * - ``noc_rready``, ``box_valid``
     - 0 at every ``clk`` edge three, four or five after one with ``rst_n``
       at 0
   * - ``noc_rready``
     - 1 at the first ``clk`` edge after those
   * - ``ctl_awready``, ``ctl_wready``, ``ctl_arready``, ``ctl_bvalid``,
       ``ctl_rvalid``, ``ctl_irq``
     - 0 at every ``clk_ctl`` edge three after one with ``rst_ctl_n`` at 0
   * - ``ctl_awready``, ``ctl_wready``, ``ctl_arready``
     - 1 at the first ``clk_ctl`` edge after those
   * - ``noc_arvalid``
     - at the cleared ``clk`` edges only for an address that waited for
       ``noc_arready``
   * - ``clk_ctl_o``
     - low after every edge at which a system reset acts, and rising at the
       first edge after the last one
   * - ``ctl_bvalid`` of a cascade commit
     - not rising while the core was in reset at that edge and at the one
       before

The interface note says when a ready output must be 0 but not when it
returns. The checks take the first edge after the cleared ones from the
requirement that an access in the first cycle after a reset is served, and
the design meets that at both ports. A record or a transfer at an edge in
reset is dropped with it, so the checks forget it there. The commit rule
allows either edge because ``clk_ctl`` is made by a register on ``clk``. In
a simulation without delays the control registers therefore see the core's
acknowledge after the edge that sets it, where a layout with balanced trees
has them see it before.

We ran the twelve runs on a trial copy of the clock and reset unit in which
a plusarg chose one change of its reset timing. Every change but the last
fails:

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - change
     - failing runs
     - first failure
   * - core reset ends one edge early (one hold register)
     - all 12
     - ``noc_rready is 1 three to five edges after rst_n was 0``
   * - core reset ends one edge late (three hold registers)
     - all 12
     - ``noc_rready is 0 at the first edge after the core reset``
   * - core reset acts one edge early
     - ``core_reset``, 15 checks
     - ``box record 8000000000000204 withdrawn or changed before
       box_ready``
   * - core reset acts one edge late
     - the four reset runs
     - ``noc_rready is 1 three to five edges after rst_n was 0``
   * - control registers' reset one ``clk_ctl`` edge early
     - all 12
     - ``ctl_ ready output is 1 three edges after rst_ctl_n was 0``
   * - the same one edge late, or ending one edge late
     - all 12
     - ``ctl_ ready output is 0 at the first edge after the control
       reset``
   * - the core's view of the control reset as before 1323604
     - ``ctl_reset``, 9 checks
     - end of a frame, s = 4: ``frame B dropped and word written``
   * - that view acting one ``clk`` edge early
     - ``ctl_reset``, 4 checks
     - s = 1: ``word not written``
   * - that view acting one ``clk`` edge late
     - ``ctl_reset``, 5 checks
     - s = 2: ``word written``
   * - that view ending one ``clk`` edge early
     - ``ctl_reset``, 8 checks
     - s = 4: ``word written``
   * - that view ending one ``clk`` edge late
     - none
     - none

The last change cannot be seen at the ports. When the control registers'
reset ends, none of them holds a doorbell or a commit, and the first write
after it reaches the core four ``clk_ctl`` edges later, so the core ignoring
the cleared registers for one more ``clk`` edge changes nothing.

The ``core_reset`` and ``ctl_reset`` runs end with cases that move a reset
pin an eighth of a period before a chosen ``clk`` edge:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - run
     - case
     - outcome checked at the ports
   * - ``core_reset``
     - a cascade commit waits for a held frame as ``rst_n`` falls
     - answered OKAY after the reset with ``CSC_ADDR`` one on, and its word,
       which rejects every window, is in every lane: the word check frame
       finds no hit, against 8 with the accepting word before it
   * - ``core_reset``
     - ``rst_n`` falls before the edge at which the core takes a doorbell
     - no frame, nothing pending, no read and no record after the reset
   * - ``core_reset``
     - ``rst_n`` falls before the edge at which a waiting read address is
       taken and the next burst issued
     - every burst is drained, and the script's first frame then gives the
       script's records, ``FRAME_STATS`` and ``STATUS``
   * - ``core_reset``
     - an SLVERR beat taken at edge X, ``rst_n`` first 0 at X - 1 to X + 3,
       at both ``clk_ctl`` phases (10 cases)
     - ``BUS_ERROR`` and ``ctl_irq`` set for X and later, not for X - 1
   * - ``core_reset``
     - an end record moved at edge M, ``rst_n`` 0 at two edges so that the
       reset acts from M - 1 to M + 11, at both phases (26 cases)
     - ``FRAME_DONE`` and ``ctl_irq`` set unless the reset acts at M - 1,
       and ``FRAME_STATS``, ``PERF_CYCLES``, ``PERF_SLOTS`` and the
       ``STATUS`` tag 0 after every case
   * - ``core_reset``
     - ``rst_n`` 0 at one, two or three edges while hits arrive, four times
       each (12 cases)
     - the next frame, which has no band, counts no hit and no detection
       with ``MIN_GROUP_HITS`` at 1
   * - ``core_reset``
     - a commit waits for a frame whose end record moves at M, ``rst_n``
       first 0 at M + 1 to M + 5, at both phases (10 cases)
     - answered OKAY with ``CSC_ADDR`` one on, and the word check frame
       finds no hit
   * - ``ctl_reset``
     - ``rst_ctl_n`` falls before the edge at which the core takes a
       doorbell
     - the frame runs with its copied settings and sets ``FRAME_DONE``,
       while ``CTRL`` reads 0
   * - ``ctl_reset``
     - a cascade commit waits for a held frame as ``rst_ctl_n`` falls
     - the write is never answered, ``CSC_ADDR`` reads 0 and word 0 is left
       alone
   * - ``ctl_reset``
     - ``rst_ctl_n`` falls as a burst is issued
     - the script's first frame, after a core reset, finishes with the
       script's records and results
   * - ``ctl_reset``
     - an ``ID`` read whose address is taken two, one or no ``clk_ctl``
       edges before the control reset acts, with ``rst_ctl_n`` 0 at one
       ``clk_ctl`` edge and falling before it or one ``clk`` edge earlier
       (6 cases)
     - only the read taken two edges before is answered, with ``ID``, at
       the edge where the reset acts. A ``CTRL`` read in the first cycle
       after the reset gets 0 and OKAY, and exactly one response
   * - ``ctl_reset``
     - a ``rst_ctl_n`` pulse over one ``clk_ctl`` edge as a frame ends with
       a doorbell pending and a commit waiting (18 cases, below)
     - frame B, the word and the response as the interface note gives them

The control-reset cases answer every write at once, so that no response
still waits for ``ctl_bready`` when a control reset clears it.

A lost cascade word is found with a word check frame. Word 0 is first
committed as a word that passes every window, and the word under test
rejects every window. The frame then takes four raster bands of one level
cut to 31 by 24 pixels, one band of two windows for each lane, with
``MIN_GROUP_HITS`` at 15 so that no track opens. It counts 8 hits where a
lane lacks the word under test and none where every lane has it.

Control reset at the end of a frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame A holds its end record at the port, with a doorbell pending for frame
B and a commit of the rejecting word waiting behind it. The bench moves the
record at edge M, and the core takes the commit d edges later and the
doorbell at the edge after. A ``rst_ctl_n`` pulse spans one ``clk_ctl``
edge, with the pin 0 at one ``clk`` edge or at two, and F is the first
``clk`` edge with the pin at 0. The core may take both requests up to F + 1
and ignores the control registers from F + 2 until their reset ends, so
with s = M + d - F the interface note gives:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - s
     - frame B
     - word
     - response
   * - 2 or more
     - dropped
     - not written
     - none
   * - 1
     - dropped
     - written whole
     - free
   * - 0
     - runs
     - written
     - free
   * - -1 or less
     - runs
     - written
     - OKAY

In a simulation without delays a commit is answered at the first
``clk_ctl`` edge at or after the edge that takes it. Two cases without a
reset, with M at each ``clk_ctl`` phase, therefore give d as the earlier of
their two answers, and both simulators find d = 4. Sixteen cases then place
the pulse for s = 6 down to -1 at both pulse widths. On this RTL each case
gives the outcome of the table, and the response is OKAY where it is free.

On 1323604^, where the core saw the control reset through its own
synchronizer alone, nine of the sixteen cases fail. The core took the
requests at edges at which the control registers had not yet cleared:

.. code-block:: text

   control reset at the end of a frame, rst_ctl_n first 0 at M + 2 for one clk edge, s = 2, clk_ctl rising at M: frame B ran and word written, expected dropped and not written
   control reset at the end of a frame, rst_ctl_n first 0 at M for one clk edge, s = 4, clk_ctl rising at M: frame B dropped and word written, expected dropped and not written
   control reset at the end of a frame, rst_ctl_n first 0 at M + 3 for one clk edge, s = 1, clk_ctl not rising at M: frame B ran and word written, expected dropped and written

On c64cd76, whose control reset acted at once, the cases for s = 1 to -1
fail the other way, with the requests dropped where the core should have
taken them, and so do the six reads.

Reset edges
~~~~~~~~~~~

A simulation without delays cannot show a reset that reaches some
registers before an edge and others after it, so a reset must change only
at an edge of ``clk``, from which every clock of the design comes.
``make check-reset-edges`` binds a watch (``sim/reset/fdt_reset_edges.sv``)
on every reset input of the units that keep registers which their reset
does not clear, or that take the other domain's reset: ``fdt_frame_ctl``
(``rst``, ``sys_rst``, ``ctl_in_reset``), ``fdt_noc_read`` (``rst``,
``sys_rst``), ``fdt_ctl_regs`` (``rst``, ``core_in_reset``),
``fdt_clock_div`` (``sys_rst_n``), the other top units with a core reset and
the lanes' ``rst_n``, 23 watches in all. A watch fails a change away from
the time of the last rising edge of the bench's ``clk``. The target runs
``core_reset``, ``ctl_reset``, ``system_reset`` and ``window_mask`` in the
four-state simulator and fails a run without BENCH PASS, with a watch that
fired or with a watch that saw no change. CI and ``make signoff`` run it,
and ``RESET_EDGES_RTL`` points it at another copy of the RTL.

The benches move the reset pins a fraction of a period away from a ``clk``
edge, because a pin that changes in the time step of an edge races the
synchronizers' first registers. The four-state power-up check
(``tb/fdt_xcheck_tb.sv``) used to release both pins at an edge, and now
releases them a quarter period after one.

Results
~~~~~~~

The runs below used the bench of commit 8b88456 on this RTL (f6d1f6a). The
older RTL was built with the bench of 3eb00d3, which differs only in the
check of the commit that meets a core reset, with the sign-off's Verilator
options. 1323604^ is the RTL before the core saw the control registers'
own reset, 054ec71^ the one before the core reset was held longer,
f6d1f6a^ the one before the commit acknowledge waited for the reset's end,
and c64cd76 the one before the synchronizers were changed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - run
     - result
   * - ``signoff run signoff/fdt_top.toml --only
       design,bench,coverage,mutants,faults``
     - PASS: 12 of 12 runs, see "Top mutants" for the rest
   * - the same, simulation time of the 12 runs
     - 36.2 s while other work kept most of the 15 cores busy
       (``core_reset`` 6.0 s, ``ctl_reset`` 3.5 s), and 33.8 s on the bench
       of 3eb00d3. The bench of 6cae267 took 25.7 s on this RTL in another
       such run, and the same runs differ by up to half from one run to the
       next with the load. The new cases add about 52,000 cycles, under a
       second
   * - ``signoff run signoff/fdt_lane.toml --only design,bench,coverage``
     - PASS: the lane's ten runs pass, and so do the top's twelve with the
       lane in place. Coverage 99.28% of lines and 98.16% of branches with
       them, 99.3% and 97.9% on the lane's own bench. The extra bench's
       ``errors`` run still plays ``basic``, not ``misses``
   * - ``make sim-xcheck``
     - XCHECK PASS, and XCHECK FAIL on a copy whose ``ctl_rvalid`` has no
       reset
   * - ``make check-reset-edges``
     - 4 of 4 runs pass, no change off an edge, and no watch without a
       change. With ``RESET_EDGES_RTL`` at c64cd76's RTL all four fail,
       with 1,343 changes off an edge in ``core_reset``, 97 in
       ``ctl_reset`` and 34 each in the others, and the watch on
       ``sys_rst`` of ``fdt_frame_ctl``, an input that RTL lacks, sees no
       change
   * - the twelve runs on f6d1f6a^
     - 11 pass. ``core_reset`` fails the late commit with ``rst_n`` first
       0 at M + 3 and ``clk_ctl`` rising at M: ``the commit was answered,
       but the word check frame finds 8 hits, so a lane lacks the word``
   * - the twelve runs on 054ec71^
     - all fail on ``noc_rready is 1 three to five edges after rst_n was
       0``. ``core_reset`` also fails three of the twelve short resets and
       the same late commit
   * - the twelve runs on 1323604^
     - all fail on ``noc_rready``, and ``ctl_reset`` fails nine of the
       sixteen control resets at the end of a frame
   * - the twelve runs on c64cd76
     - all fail on ``noc_rready``. ``ctl_reset`` fails the doorbell case,
       the six reads and six of the sixteen control resets at the end of a
       frame, and ``core_reset`` the late commit with ``rst_n`` first 0 at
       M + 5, a held box record withdrawn and the burst at the reset's
       first edge

Short core resets
~~~~~~~~~~~~~~~~~

A reset pulse that spans one rising edge clears every register behind its
pin by the interface note. ``core_reset`` makes word 0 pass every window, so that hits
reach the top in every cycle of a band, holds ``rst_n`` at 0 for one, two
and three edges after 150 or more bursts of a frame, four times each, and
then runs a frame without a band and with ``MIN_GROUP_HITS`` at 1. That
frame must count no hit and no detection. The lanes take their reset two
edges after the top's units, and before 054ec71 a hit that a lane sent in
those edges landed after a reset of one or two edges had ended. On 054ec71^
three cases still fail:

.. code-block:: text

   core reset of 1 edges while hits arrive, trial 0: the next frame, without a band, counts 1 hits and 1 detections
   core reset of 1 edges while hits arrive, trial 3: the next frame, without a band, counts 2 hits and 1 detections
   core reset of 2 edges while hits arrive, trial 1: the next frame, without a band, counts 1 hits and 1 detections

They used to need ``+short_resets``, and now run in every ``core_reset``
run.

Commits taken as a core reset starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_reset`` also holds a commit behind a frame whose end record the
bench moves at edge M, with ``rst_n`` first 0 at M + 1 to M + 5, at both
``clk_ctl`` phases. The core takes the commit when it goes idle, and with
``rst_n`` first 0 at M + 3 that is the edge before the reset acts. Every
commit must be answered OKAY and its word must be in every lane, which the
word check frame shows. Before f6d1f6a the lane ports dropped that word at
the next edge, while a control side that saw the core's acknowledge at a
``clk_ctl`` edge answered the write. Since f6d1f6a the acknowledge waits
for the reset's end, and the core writes the word again after it. The cases
used to need ``+late_commits`` and ran the script's first frame of 104 bands
to find the word, 314,764 cycles for the ten cases. They now run in every
``core_reset`` run with the word check frame, in 17,788 cycles.

Top mutants
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - number
     - change
     - result
   * - 0
     - ``fdt_staging.sv:113``: the second read turn of staging bank 1 stays
       on the lane just granted
     - caught by ``workload``, through the frame timing only: PERF_CYCLES
       51,080 against 51,082 and PERF_SLOTS 338,597 against 338,610
   * - 20
     - ``fdt_group.sv:98``: ``rst`` stuck at 0 in ``rst || clear`` of the
       group port's ``lookup_valid`` and ``update_valid``
     - survives. The registers' input is cleared at the first reset edge,
       and a reset lasts at least three edges, so nothing the mutant leaves
       survives a reset. The port traces of all 12 runs equal those of the
       design. That trace was taken while the bus-error run still played
       ``basic``.
   * - 27
     - ``fdt_sram_256x64.sv:14``: ``test_mode`` stuck at 0 in the enable of
       staging memory ``u_bank1_high``
     - survives. The memory is then also enabled in test mode. The one run
       with ``test_mode`` at 1 (``window_mask``) shows the same port traces,
       and the specification gives no function in test mode that a check
       could hold it to. The four-state white-box checker of ``make sim``
       catches it, but the sign-off bench may not reach inside.
   * - 95
     - ``fdt_lane.sv:53``: lane 3's cascade write fires when ``csc_valid_q``
       is 0
     - caught by ``exact`` frame 9: a commit that waits for a running frame
       while a doorbell pends behind it loses its word in lane 3, and the
       first box record is wrong
   * - 98
     - ``fdt_frame_ctl.sv:185``: ``start_now`` inverted as the load condition
       of ``frame_margin``
     - caught by ``exact`` frame 10: a frame that starts straight behind
       another searches with the old ``SEARCH_MARGIN`` and FRAME_STATS differ

The table is R18's draw, which the synchronizer change moved. With the
bench of 8b88456 on this RTL, ``signoff run signoff/fdt_top.toml --only
design,bench,coverage,mutants,faults`` passed every check: 98.84% of lines,
97.10% of branches, 29 of 30 mutants (mutant 5, at a clock gate's test pin,
set aside by its rule and redrawn), 20 of 20 control mutants (100 and 108
proved equivalent and redrawn) and all six faults. The bench of 3eb00d3 gave
the same figures. One mutant survives:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - number
     - change
     - result
   * - 21
     - ``fdt_group.sv:98``: ``rst`` stuck at 0 in ``rst || clear`` of
       ``lookup_valid`` and ``update_valid``, the mutant that R18 drew as 20
     - survives, and no input can show it. The stale ``lookup_valid`` that
       the mutant keeps at the first edge of a core reset reaches
       ``update_valid`` at the second and writes a group entry at the
       third, where the reset clears ``used`` and the overflow flag, and an
       entry is written whole when it is next opened. Since 054ec71 every
       core reset lasts three edges or more, and the short resets above,
       the shortest that the pins can make, do not catch it.

Mutant 108 (``fdt_mac.sv:25``, the reset of ``s0_valid`` lost) survived the
bench of 7f2bfee, where a core reset of one edge could leave a stale valid
in the MAC. A reset of three edges clears ``s0_valid`` through its input
and ``s1_valid`` behind it, and the sign-off now proves the mutant
equivalent.

Miss-count faults
~~~~~~~~~~~~~~~~~

``tests/faults/`` holds six faults of the miss count in a box record, each
a patch of ``rtl/top/fdt_tracker.sv``. The top's sign-off
(``signoff/fdt_top.toml``) plants each in a copy of the project and needs
the bench to fail, and CI runs them with the top's function checks. Up to
release 1.2 they were patches of ``eco/box_miss_count.patch`` and ran in
the ECO's sign-off. When they were written, we applied each alone to the
1.2 tracker and made all 12 runs in Verilator. Every one failed at
``box_data``, and the table gives the first mismatch of the bus-error run,
which plays ``misses``.

.. list-table::
   :header-rows: 1
   :widths: 22 34 20 24

   * - patch
     - fault
     - failing runs
     - first mismatch in ``misses``
   * - ``hits_for_misses``
     - bits 11:8 carry the hit count
     - all 12
     - frame 1, track 0: 1 for 0
   * - ``misses_shifted``
     - bits 11:8 from one bit higher in the track word
     - ``track``, ``errors``, ``word_zero``
     - frame 2, track 0: 0 for 1
   * - ``misses_high``
     - the count in bits 15:12, bits 11:8 at 0
     - ``track``, ``errors``, ``word_zero``
     - frame 2, track 0: bits 15:12 at 1
   * - ``misses_three_bits``
     - bit 11 at 0
     - ``errors``
     - frame 9, track 0: 0 for 8
   * - ``misses_working``
     - the working register ``misses`` for ``capture_misses``
     - ``track``, ``errors``, ``exact``, ``word_zero``
     - frame 2, track 0: track 1's 0 for 1
   * - ``misses_zero``
     - bits 11:8 at 0, as in release 1.1
     - ``track``, ``errors``, ``word_zero``
     - frame 2, track 0: 0 for 1

Only ``misses`` sends counts of 8 and more, so ``misses_three_bits`` is
caught by that run alone.

On main, with the change in the sources, ``signoff run signoff/fdt_top.toml
--only lock,design,bench,faults`` passed all four checks, and each fault
failed the bench. The sign-off names one failing run for each:
``workload`` for ``hits_for_misses``, ``errors`` (``misses``) for
``misses_three_bits`` and ``track`` for the other four.

The PERF figures of the workload run (``+perf_cycles``, ``+perf_slots``) are
the design's own, measured on the RTL and held from zeros, ones and random
starts and on both netlists. They are not the model's, whose top has no
cycle timing, so any change of the top's timing must renew them.

A reset pulse that spans no rising edge of its clock is not seen by the
synchronizers, which sample the pins only at edges. The interface note
requires a pulse to span an edge, and no run tests a shorter one.

The bench's control master runs through every control reset and its box
receiver has no reset. Its NoC slave is reset while both pins are 0, but
every system reset of the bench is long and the slave holds ``noc_arready``
at 0 in reset. The least low times of three edges that the interface note
gives for a partner reset with the same pin therefore rest on the RTL's
edge counts, and no run holds them at the least.

Lane bench
----------

``tb/lane/fdt_lane_tb.sv`` plays the top's link registers around one lane.
It sends bands on ``band_``, takes records from ``hit_``, loads the cascade and
the configuration through ``csc_`` and drives ``rst_n``. Every input reaches
the lane a quarter period after the bench changes it, so the clock tree of a
routed netlist never races it at the capturing edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - link
     - bench behaviour
   * - ``band_``
     - A beat is loaded only in a cycle in which the bench's registered copy
       of ``band_ready`` is 1. ``band_data`` carries random data while
       ``band_valid`` is 0. Where the case sets gaps, each such cycle is
       skipped with that chance (30% in ``stall``).
   * - ``hit_``
     - A queue of 8 records, ready in the cycle after one that ended with at
       most 4 in use. A record that arrives at a full queue fails the run.
       Where the case sets holds, the queue is drained for 1 to
       ``hold / 4 + 1`` cycles and then left for 1 to ``hold`` cycles, in
       turn (``hold`` is 600 in ``stall``).
   * - ``csc_``
     - One write a cycle, only while the lane holds no band, with random
       address and data in the cycles between.
   * - ``rst_n``
     - Low for 4 cycles at the start, and in the ``reset`` run again in the
       middle of a band and between bands.

Checks:

- Every hit and band-done record is compared, in order, with the model's.
  Each statistics record must lie in a range: its lower end counts each
  window's rectangles up to its last stage, and its upper end adds the 8
  issue cycles in which a failing window still counts. It is exact where
  every window passes.
- Each band must take exactly the cycles that the model's lane timing gives
  (``LaneTiming``, by the rules in the specification's "Walker and window
  sequencer"), from the later of its header beat and the last band-done
  record to its own band-done record. A band is done when the bench takes
  its band-done record from its queue.
- In ``long`` the beats taken when the hits of window row ``k`` arrive must
  not exceed ``2k + 72``: the rows the next two window rows need, the
  builder's five stages and row register, the receiver's 8 beats and the two
  link registers.
- ``band_ready`` and ``hit_valid`` are 0 while the lane is in reset, and
  ``band_ready`` also at the edge after it. A ``csc_`` write in the reset and
  one at its last edge are ignored, and one in the next cycle is taken.
- No output is unknown outside reset, and a watchdog ends a run that stops
  moving.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - what it reaches
     - cycles
   * - ``workload``
     - All 17 bands of a 57 x 64 level with three faces at full rate on both
       links, under the trained cascade. Gives the lane's power activity.
     - 30,613
   * - ``mask``
     - Window masks 0 to 3 on one face, and a cascade whose word 0 ends a
       stage. With mask 0 each window row issues word 0 and the band sends a
       statistics record of 0.
     - 8,625
   * - ``short``
     - Bands of 1 to 23 rows alone, in pairs and between longer bands. Each
       is skipped once its rows are built.
     - 5,008
   * - ``saturation``
     - One band of 2,075 rows at 255 under a one-word cascade: 4,104 hits,
       the hit count saturated at 4,095 and integral entries wrapping the
       2^18 modulus, then a band whose count starts at 0 again.
     - 33,156
   * - ``stall``
     - ``hit_ready`` low for up to 600 cycles and 30% random gaps on
       ``band_``, so both queues fill. The longest stretch of ``hit_ready``
       at 0 is 649 cycles.
     - 14,510
   * - ``reset``
     - A core reset in mid-band with writes in it and at its end, the
       cascade kept through it and the bands sent again, and a second reset
       between bands followed by bands with no cascade load.
     - 7,328
   * - ``cascade``
     - Three cascade loads with detection after each, one of 32 stages over
       all 512 words with word 511 lacking its ``last`` flag.
     - 15,137
   * - ``long``
     - A band of 104 rows in which every window row walks all 32 stages and
       every stage ends on a three-rectangle word that meets row writes and
       corner reads.
     - 30,047
   * - ``exact``
     - Weights of +3 and +2 over whole windows, thresholds of -32,768 and
       32,767, pixels of 0 and 255, a normalizer of exactly 0 with a floor
       of 0, and a floor of 131,071.
     - 6,387
   * - ``stages``
     - One-word stages, so a row write waits until the walker holds its
       fetches, a hold falls on the end of a window row and a fail arrives
       after its row ended.
     - 9,412

The verdict bound of 12 cycles counts from an internal read, so it is not
seen at the ports. The lane's assertions check it in every run, and the ports
see the same stage-end words through the records and the band cycles.

The cycles are the ``FIGURE`` lines of the sign-off's bench check in
Verilator (``signoff run signoff/fdt_lane.toml --only bench``). The
four-state simulator (``make sim-lane``) passes every run with the same band
cycles and the same figures. A trace of the lane's ports and of the bench's
link state at every falling edge is also the same in both, cycle by cycle,
in all ten runs.

The gaps and holds come from two xorshift generators of the bench's own,
which a script entry of the case seeds. The model replays both, with the
bench's hit queue, to count the band cycles. A case with holds may not also
reset the lane, because the model does not replay the holds through a reset,
and the generator and the bench both refuse one.

Stall run in two simulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``stall`` run used to end one cycle earlier in Verilator than in the
four-state simulator, with every record taken one cycle earlier from the
first on. We traced both and found the first difference at the fourth rising
edge (2.947 ns), where the script releases ``rst_n`` with a non-blocking
assignment. The bench's band sender and hit receiver tested ``rst_n`` at the
same edge. The four-state simulator gave them the old value 0, as the
standard requires. Verilator gave them the new value 1, so the hit receiver
started its hold pattern, and its generator, one edge early:

.. code-block:: text

   four-state  edge 4 at 2.947 ns: hit receiver reads rst_n=0
   Verilator   edge 4 at 2.947 ns: hit receiver reads rst_n=1
   cycle 4     hit_ready 0 / 1, hold generator state 9e3779b9 / 510c4619

A small module (a process resumed by ``@(posedge clk)`` sets a flag with
``<=``, and a clocked process reads it at the same edge) shows the same in
Verilator 5.046, while Icarus Verilog and the four-state simulator read the
old value. The lane had no part in it. Its outputs first differed at cycle
481, after the earlier ``hit_ready`` pattern had let Verilator's bench take
its first record at cycle 478. The same trace showed a second
difference, in the random ``band_data`` sent while ``band_valid`` is 0.
``junk()`` read its generator's state in the same expression as the call
that steps it, and the simulators read the operands in different orders.

The fix is in the bench:

- Both link processes take their reset from ``rst_n_pin``, which changes a
  quarter period after an edge and never at one.
- A core reset clears the bench's link state at the falling edge before
  ``rst_n`` is released, and the lead check of ``long`` reads the beats
  sent at a falling edge.
- ``junk()`` steps its generator in a statement of its own.

With those changes alone, ``stall`` took 14,506 cycles in both simulators
and the other nine runs kept their figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``stall``
     - four-state simulator
     - Verilator
   * - before the fix, no band cycle check
     - 14,506
     - 14,505
   * - race fixed
     - 14,506
     - 14,506
   * - gaps and holds from the case, band cycle check
     - 14,510
     - 14,510

Failing inputs
~~~~~~~~~~~~~~

Each of these was seen to fail:

- With one bit of record 4 of ``lane_mask/expect.hex`` inverted in a copy,
  ``mask`` ends in ``BENCH FAIL``.
- With band 3's cycle count in a copy of ``lane_stall/script.hex`` raised
  from 739 to 740, ``stall`` ends in ``BENCH FAIL`` in the four-state
  simulator: ``band 3 took 739 cycles, the model 740``.
- With a model in which the lane saw ``hit_ready`` one edge early, the
  regenerated ``lane_stall`` fails 5 bands in the four-state simulator
  (band 1 took 806 cycles against that model's 1,330).
- With the ``misses`` case cut to 12 frames in a copy of
  ``model/gen_cases.py`` (five frames with the right face after the four
  without a face), the generator reports that counts 12 to 15 were never
  sent and that no track stays at 15 or is dropped with ``MAX_MISSES`` = 0.
  With two frames without a face instead of four, it reports that no track
  misses three frames or more and is found again.
- With the release 1.1 tracker, which sends 0 in bits 15:8 of a box record,
  the runs ``track``, ``errors`` (``misses``) and ``word_zero`` fail in
  both simulators, on 1, 20 and 1 records.

Each caught mutant below is another failing run.

Lane mutants
~~~~~~~~~~~~

Numbers are those of the sign-off's draw, which moves only when an
expression's text changes.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - number
     - change
     - result
   * - 4
     - ``fdt_lane_sequencer.sv:247``: bit 1 of a case constant of
       ``emit_phase`` inverted, in the logic of ``hit_clear``
     - caught by ``stall``, a wrong record
   * - 19
     - ``fdt_lane_walker.sv:202``: ``issue && fetch_window`` stuck at 0 in
       ``fetch_slot``
     - caught by ``exact``, band cycles
   * - 28
     - ``fdt_lane_walker.sv:161``: ``request_age[0]`` stuck at 1
     - caught by ``stages``: the walker holds its fetches after 6 waiting
       cycles instead of 12, and band 0 takes 5,716 cycles against the
       model's 5,710
   * - 30
     - ``fdt_lane_sequencer.sv:56``: bit 11 of ``entry_tag`` stuck at 0
     - caught by ``mask``, a wrong band-done tag
   * - 90
     - ``fdt_lane_walker.sv:147``: the value loaded into
       ``first_stage_end`` stuck at 1
     - caught by ``short``: no grant in the read cycle of word 0, so band 13
       takes 1,931 cycles against 1,919
   * - 93
     - ``fdt_lane_variance.sv:175``: ``fill_spare`` inverted as the load
       condition of ``spare_row``
     - survives, and no input can show it. ``spare_row`` then copies
       ``row`` in every cycle but the fill, and ``row`` changes only in the
       cycle after a corner-read grant. A grant needs an empty spare, or a
       take in the same cycle that moves the spare to the head first, so
       ``spare_row`` always holds the right row when it is read. A trial
       case of 128 bands with 7 spare fills followed at once by a take
       showed no difference at the ports.
   * - 94
     - ``fdt_sram_64x256.sv:14``: the enable of one integral memory
       (``u_bottom_high``) stuck at 1
     - survives. The memory is then also read in idle cycles. We traced all
       ten runs in Verilator with that enable forced to 1 and compared every
       signal of the lane with the unforced trace. Only the memory's read
       data, the row register, the extractor's bottom corners and the
       evaluators' rectangle terms (``rect_sum``, ``rect_wide``,
       ``addend_*``) differ. No stage sum, verdict, normalizer value, record
       or port does, because the evaluators add a rectangle only in a cycle
       that issues one.
   * - 100
     - ``fdt_lane_builder.sv:440``: ``!soon_pushes`` stuck at 1 in
       ``write_soon``
     - caught by ``long``: 93 beats taken at window row 8 against 88
   * - 102
     - ``fdt_lane.sv:47``: the reset of ``csc_valid_q`` lost
     - caught by ``reset``: the write at the last edge of the reset is
       taken
   * - 111
     - ``fdt_lane_walker.sv:144``: the reset term of ``first_stage_end``
       stuck at 0
     - caught by ``reset``: after the second reset a band ends one cycle
       early (101 against 102), which only the lower side of the cycle
       check sees

Lines that no bench reaches, with nothing excluded: the saturation of a
word's 4-bit age at 15 (``fdt_lane_sequencer.sv:89``,
``fdt_lane_walker.sv:312``, 437 and 442), because no word waits 13 cycles
while a pixel row takes two beats; the live-slot count's saturation at
2^30 - 1 (``fdt_lane_sequencer.sv:297``), about a billion cycles of one
band; and the ``default`` of the record multiplexer
(``fdt_lane_sequencer.sv:268``), whose select takes only three codes.

The band cycle rules in the specification were written down from the RTL
after it was frozen, where the specification had left them open. The model
follows them as rules, not as the RTL's registers, but the cycle check
proves the RTL equal to its own documented timing rather than to an
independent plan.

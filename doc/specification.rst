Specification
=============

The engine finds and tracks faces in the luma pyramid that the ISP writes to
DRAM for each 4K frame. A top, ``fdt_top``, keeps up to 64 tracks, cuts each
predicted search region into bands, reads the bands from DRAM and streams them
to four identical cascade lanes, ``fdt_lane`` (instances ``u_lane0`` to
``u_lane3``). A lane builds the band's integral image and evaluates a Haar
cascade on ``N_WIN`` adjacent 24 x 24 windows at a time, at every row of the
band. Hits return to the top, which groups them, updates the tracks with a
Kalman filter and sends face boxes to the ISP's exposure statistics.

The ports, link rules, record formats and registers are in
``doc/interface.rst``. This note gives the function behind them, exactly enough
for the reference model in ``model/`` to match the RTL bit for bit, and the
clocking, reset and physical plan.

.. contents::
   :local:
   :depth: 1

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - value
     - note
   * - core clock ``clk``
     - 841.75 ps
     - 1,188 MHz, four times the 297 MHz pixel clock
   * - control clock ``clk_ctl``
     - 1,683.5 ps
     - ``clk`` divided by two in the top
   * - ``N_WIN``
     - 2
     - windows evaluated side by side in a lane, 2 to 4 allowed; set from
       the first synthesis (``runs/``)
   * - band width
     - ``23 + N_WIN`` pixels
     - 25
   * - integral row
     - ``24 + N_WIN`` entries of 18 bits
     - 468 bits, in one 512-bit memory row
   * - cascade
     - 512 words, 32 stages
     - two ``fakeram_256x128`` in each lane
   * - tracks
     - 64
     - two ``fakeram7_64x256`` in the top
   * - pyramid levels
     - 24 at most
     - 1.25 steps; a 3840 x 2160 frame has 21 levels of 24 rows or more

Cell count
----------

The frozen RTL (76c2214) synthesizes to 31,380 cells a lane at ``N_WIN`` = 2
and 43,688 cells for the top, memories aside. Both levels of the signed-off
run R13 were built from netlists of this RTL with these counts. With four
lanes the engine has 169,208 cells and 30 memories.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level
     - estimate in the requirements
     - synthesized
     - placed and routed
   * - ``fdt_lane``
     - 26,000
     - 31,380
     - 38,597 (R13)
   * - ``fdt_top``
     - 16,000
     - 43,688
     - 56,472 (R13)
   * - engine, four lanes
     - about 120,000
     - 169,208
     - 210,860

The routed counts are the cells of each level's ``final.def`` without taps,
fillers and decaps. They add clock buffers, hold buffers and the repairs'
buffers to the synthesized netlist, and keep its registers (8,252 and
12,907). The lane is 21% over the estimate although ``N_WIN`` is already at
the smallest value allowed (at three windows it synthesized to 38,795 cells,
R01). The top is 2.7 times the estimate, and that difference is most of the
engine's 41%.

Most units are as large as their function suggests: the multiply-accumulate
datapath (``u_mac``) is one 32 x 32 multiplier with a 66-bit sum in five
register stages, and the column extractor (``u_extract``) is a set of wide
multiplexers with few registers. The units that are far larger than their
function suggests are these:

- Grouping (``u_group``). The 64-entry group table is held in registers
  (2,496 of the unit's 2,705), and every hit's key is compared with all 64
  entries in one cycle, with a minimum, maximum and count update for each
  entry. It is the largest unit of the top.
- Tracker (``u_tracker``). The track states live in the two memories, but
  the tracker keeps the 512-bit word read from them (488 registers), the 15
  state words of the track under update (480 registers), the measurement,
  and the live, taken and distance registers of the 64-track association.
- Control registers (``u_ctl_regs``). The level table of 24 levels (base,
  stride, width and height) takes 1,536 registers behind 72 clock gates, and
  the AXI4-Lite read path selects among all of them.
- Lane links (``g_port[0..3].u_port``). Each lane's port holds 821
  registers: both 128-bit beats of a band row, the band and cascade data
  registers at the lane pins, a hit queue and the band descriptors.
- Integral builder (``u_builder``), 42% of the lane. It squares the 16
  pixels of each beat, adds each row's line sums over four register stages
  at the core clock and keeps the 468-bit integral row above. Its square
  sums (``u_square_sum``) keep a line of 24 row sums (1,008 registers) and
  the 8-deep queue of window sums (416 registers).
- Band receiver (``u_band_rx``). Its 8-beat queue of 128-bit beats is
  built of registers (1,024 of the unit's 1,164).

.. BEGIN size table, written by scripts/size_table.py

The two tables below are written by ``scripts/size_table.py`` from each
level's synthesized netlist (``build/LEVEL/1_synth/LEVEL.v``), and their
totals are held to the synthesis summary beside it. Run it again after a
new synthesis. Cells are standard cells, the memories aside. Synthesis
flattens each level, and only registers, memories and clock cells keep
their hierarchical names. Every other cell is counted in the unit of the
nearest such cell that its output reaches or, where that is an output port
or a lane pin, of the nearest one that drives it (38 cells in the
lane, 1,229 in the top). A unit's row includes the rows marked
"of which" below it.

.. list-table:: ``fdt_lane``, synthesized netlist
   :header-rows: 1
   :widths: 46 18 18 18

   * - unit
     - cells
     - registers
     - memories
   * - ``u_builder``
     - 13,112
     - 3,554
     -
   * - of which ``u_builder.u_square_sum``
     - 3,463
     - 1,543
     -
   * - ``u_variance``
     - 4,900
     - 750
     -
   * - of which ``u_variance.g_root[0].u_sqrt``
     - 943
     - 103
     -
   * - of which ``u_variance.g_root[1].u_sqrt``
     - 934
     - 102
     -
   * - ``u_extract``
     - 2,464
     - 144
     -
   * - ``u_band_rx``
     - 2,281
     - 1,164
     -
   * - ``g_evaluator[0].u_evaluator``
     - 1,853
     - 260
     -
   * - ``g_evaluator[1].u_evaluator``
     - 1,806
     - 260
     -
   * - ``u_integral_mem``
     - 1,627
     - 936
     - 4
   * - ``u_sequencer``
     - 1,409
     - 272
     -
   * - ``u_walker``
     - 1,317
     - 501
     -
   * - ``u_cascade_mem``
     - 430
     - 254
     - 2
   * - ``fdt_lane`` itself
     - 181
     - 157
     -
   * - total
     - 31,380
     - 8,252
     - 6

.. list-table:: ``fdt_top``, synthesized netlist
   :header-rows: 1
   :widths: 46 18 18 18

   * - unit
     - cells
     - registers
     - memories
   * - ``u_group``
     - 7,691
     - 2,705
     -
   * - ``u_mac``
     - 7,158
     - 918
     -
   * - ``u_tracker``
     - 6,532
     - 1,846
     - 2
   * - ``u_ctl_regs``
     - 6,214
     - 2,057
     -
   * - ``u_band_gen``
     - 3,492
     - 490
     -
   * - ``u_noc_read``
     - 2,668
     - 795
     -
   * - ``g_port[0].u_port``
     - 1,836
     - 821
     -
   * - ``g_port[1].u_port``
     - 1,696
     - 821
     -
   * - ``g_port[3].u_port``
     - 1,684
     - 821
     -
   * - ``g_port[2].u_port``
     - 1,683
     - 821
     -
   * - ``u_frame_ctl``
     - 1,299
     - 525
     -
   * - ``u_staging``
     - 815
     - 120
     - 4
   * - ``u_hit_merge``
     - 700
     - 92
     -
   * - ``u_box_send``
     - 198
     - 65
     -
   * - ``u_clock_reset``
     - 22
     - 10
     -
   * - total
     - 43,688
     - 12,907
     - 6

.. END size table

Lane function
-------------

Integral image
~~~~~~~~~~~~~~

A band of ``rows`` pixel rows ``p(r, c)`` (``0 <= r < rows``,
``0 <= c < 23 + N_WIN``) gives ``rows + 1`` integral rows of ``24 + N_WIN``
entries. Row 0 and column 0 are zero. Following the cumulative line sum of
*Low-Cost FPGA Face Detection for Analog Video Cameras* (section 3.2, Integral
Image Processing Block), each row is the running sum of its pixels added to
the integral row above, all modulo 2^18::

    s(r, 0) = 0,  s(r, c + 1) = s(r, c) + p(r, c)
    I(0, c) = 0,  I(r + 1, c) = (I(r, c) + s(r, c)) mod 2^18

A rectangle sum taken from four corners modulo 2^18 is exact, since the largest
sum, 24 x 24 x 255 = 146,880, is below 2^18.

Every integral row is written to both copies of the integral memory. The
memories form a circular buffer of 64 rows. Rows are counted on from band to
band, so the next band's rows can be written while the last window rows of the
current band are still being evaluated. The builder may write row ``R`` (in
this continuous count) only while ``R < w + 60``, where ``w`` is the top row
of the window row under evaluation or, between rows, of the next window row to
be evaluated (bands of fewer than 24 rows are stepped past once their rows are
taken), so it never overwrites rows ``w`` to ``w + 24``. A row that completes a window row's square sums (pixel row 23 or
later of its band) is taken only while the 8-entry square-sum queue, counting
such rows already in the builder, has a free entry. The square sums therefore
run at most 8 window rows ahead, while the first rows of the next band can be
written as soon as the memory has room.

Windows and window rows
~~~~~~~~~~~~~~~~~~~~~~~

Window ``i`` (``0 <= i < N_WIN``) of window row ``w`` (``0 <= w <= rows - 24``)
covers pixels ``p(w .. w + 23, i .. i + 23)``. Its level coordinates are
``(x0 + i, y0 + w)``. Windows whose mask bit is 0 are never evaluated and
never hit.

Normalizer
~~~~~~~~~~

For each window::

    S   = I(w+24, i+24) - I(w, i+24) - I(w+24, i) + I(w, i)        (mod 2^18)
    SQ  = sum of p(r, c)^2 over the window                          (26 bits)
    V   = 576 * SQ - S^2                                            (at most 33 bits, never negative)
    std = floor(sqrt(V))                                            (17 bits)
    norm = max(std, NORM_FLOOR)

``std`` equals 576 times the standard deviation of the window's pixels. The
square sums come from the builder, which keeps a sliding 24-row sum for each
window offset and queues it with the window row, so the normalizer always
belongs to the window row that uses it. The root is taken by radix-4 digit
recurrence. There is no divider. The unit holds two results, so it works up
to two window rows ahead.

Features and stages
~~~~~~~~~~~~~~~~~~~

For each feature word and each live window, with rectangles ``k`` at
``(x, y, w, h)`` and weights ``wt`` from the word::

    R_k  = I(w0+y+h, i+x+w) - I(w0+y, i+x+w) - I(w0+y+h, i+x) + I(w0+y, i+x)   (w0 = window row)
    F    = sum of wt_k * R_k                                        (signed, 22 bits)
    left = (F * 4096 < thr * norm)                                  (signed compare)
    leaf = left ? leaf_left : leaf_right
    stage_sum = stage_sum + leaf                                    (signed, 22 bits)

The threshold is scaled by the normalizer instead of the feature value being
divided by it, as in section 3.2 of *Low-Cost FPGA Face Detection for Analog
Video Cameras*. ``stage_sum`` is 0 at the first feature of each stage. At a ``stage_end`` word,
after its leaf is added, the window passes the stage when
``stage_sum >= stage_thr``. A window that fails a stage is dead for the rest of
its window row. A window that passes the stage marked ``last`` is a hit.

Walker and window sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The walker issues one rectangle per cycle to all ``N_WIN`` evaluators at once.
It starts each window row at address 0 and walks the words in order. It reads a
stage-end word in the cycle before that word's first rectangle, never earlier.
It does not wait for a stage verdict: it goes on with the next stage, and a
late fail only masks the window. A window row ends when every window of the
row is dead or has passed the last stage, or when the walker has issued the
last word. Once every window is dead and the row's first word has issued, the
walker drops the row's remaining words, including the one in flight. It
fetches word 0 of the next row in that cycle when the next row can start (its
normalizer is ready, its band is held and a sequencer slot is free), and
otherwise as soon as it can. A window row starts only under those conditions,
so no stage-end word is ever read before its rectangles can issue.

A stage's verdict reaches the window sequencer at most 12 cycles after the
stage-end word is read. To keep that bound, no integral row write and no
normalizer corner read is granted from a stage-end word's read until its last
rectangle's memory read, or until the word is dropped. Row writes and corner reads go first into the empty
cycles at the start of a window row. Inside a row, only a band's first rows
and the rows that the next window row to start, or the one after it, needs
are granted. Assertions in the
lane check the bound and the grant rule in every simulation.

The cycles that a band takes follow from these rules, which the model's lane
timing (``LaneTiming`` in ``model/lane.py``) counts exactly and the lane's
bench holds each band to:

- A corner read, and after it a row write, is granted in the first cycle
  that allows it: a cycle with no word in the walker's register and no word
  being read whose stage end is unknown, or the cycle of the first rectangle
  of a word that does not end a stage when no word is being read.
- The walker knows whether word 0 ends a stage from its last read of word 0,
  and forgets it at a reset and at any cascade write. The read cycle of
  word 0 takes a grant only when that read found no stage end.
- A corner read, or a row write that the next two window rows need, that has
  waited 12 cycles stops the walker's fetches until it is granted.
- The normalizer's result is ready 15 cycles after its corner read, and it
  holds two results. The read for the window row two ahead goes in once the
  walker takes the current one.
- The builder takes one beat a cycle through 5 stages into one row write
  register, stays within 60 rows of the window row and within its 8-entry
  square-sum queue. The band receiver holds 8 beats and is ready while it
  holds at most 4.
- The lane registers ``hit_ready`` at every rising edge. The sequencer sends
  a record, frees the slot of a window row whose hits are all sent, or steps
  from one record of a band to the next only in a cycle after an edge at
  which that register took a 1. The record is on ``hit_valid`` from the next
  edge. While the sequencer waits, a finished window row keeps its slot and
  a band keeps its entry. The walker then starts no window row that needs
  that slot, and the builder takes no header for that entry.

These figures and rules were taken from the RTL after it was frozen, and the
RTL is their reference. They are written down here so that a change to them
is seen. Any change must renew them and the cases.

The sequencer sends the hits of a window row in window order, after the row's
verdicts are all in, and sends the band's statistics record and then its
band-done record after the band's last window row. The statistics count adds,
in each cycle in which a rectangle issues, the number of the row's windows that
the sequencer still holds live. A failing window counts in every issue cycle
among the 8 clock cycles after the last rectangle of its failing stage, the
eighth included. Once every window of a row has failed, the walker still
issues in the 8 cycles after the last failing rectangle and drops the
remaining words from the ninth.

A few cases are settled as follows:

- A band of fewer than 24 rows has no window row. Its rows still pass through
  the builder, and the lane then sends a statistics record of 0 and a
  band-done record with no hit.
- With a window mask of 0, each window row issues word 0 and ends.
- The walk also ends after word 511, with or without the ``last`` flag, and
  a window that passes word 511's stage is a hit.
- A configuration write is any ``csc_`` write with address bit 9 set. The
  normalizer floor is 0 after a reset.

Slot use
~~~~~~~~

The throughput figure ``slot_use_pct`` is the share of evaluator slots, four
lanes times ``N_WIN`` evaluators times the cycles of the measured interval,
in which an evaluator takes a rectangle of a window that its sequencer still
holds live. Slots spent on integral row writes, normalizer reads, missing band
data, dead windows and lanes without a band count as lost. The workload run
measures it from the first band sent to the last band-done received, with
bands queued for every lane throughout, and the goal is at least 80%. The
lanes count their live slots in each band's statistics record, and the top
adds them up in ``PERF_SLOTS`` and counts the interval in ``PERF_CYCLES``.

Top function
------------

Frames
~~~~~~

A doorbell, while ``ENABLE`` is 1 and the core is idle and out of reset,
starts a frame. The core then copies ``CTRL``, ``PYRAMID``,
``RASTER_QUOTA``, ``TRACK_CFG``, the ``KF_*`` registers and ``NORM_FLOOR``,
adds one to its frame tag (0 after a core reset, so the first frame is 1),
sends the lane configuration to every lane, and predicts every live track.
It then hands out bands: tracking bands first, at every band boundary, and
then raster bands up to the frame's quota. When every band of the frame has
returned its band-done record, the frame closes. Grouping, association, the
Kalman update and the track bookkeeping follow, and then the box records and
the end record. ``FRAME_DONE`` is set when the end record has moved.

Arithmetic datapath
~~~~~~~~~~~~~~~~~~~

Every multiplication in the top goes through one shared multiply-accumulate
datapath. All operands are 32-bit two's complement. One operation is::

    mac(a, b, c, sh, neg) = sat32( (( neg ? -(a*b) : a*b ) + c * 2^sh + round) >> sh )
    round = 2^(sh-1) for sh >= 1, else 0

The shift is arithmetic (towards minus infinity) and ``sat32`` clips to
``[-2^31, 2^31 - 1]``. An operation with ``c`` other than 0 has ``sh <= 16``.
An addition ``c + a`` is written ``mac(a, 4096, c, 12, 0)`` and is exact.

Positions, sizes, variances and gains are Q20.12 (12 fraction bits). The scale
tables hold, for ``k`` = 0 to 23::

    SCALE16[k] = floor(1.25^k * 2^16 + 1/2)
    INV16[k]   = floor(0.8^k  * 2^16 + 1/2)
    SIZE12[k]  = floor(24 * 1.25^k * 2^12 + 1/2)
    SPLIT12[k] = floor(24 * 1.25^(k - 1/2) * 2^12 + 1/2)        (k >= 1)

The RTL holds them as a table written by ``scripts/gen_scale_table.py``.

Tracks
~~~~~~

A track holds, for each axis ``a`` of x (centre column), y (centre row) and s
(size), all in level-0 pixels: position ``p``, velocity ``v`` and the
covariance ``P00``, ``P01``, ``P11``. It also holds its hit count (0 to 15) and
miss count (0 to 15). A live bit for each track is kept in a register and
cleared by a core reset. The state sits in the two track memories at the
track's index.

Prediction, at frame start, for each live track in index order and each axis::

    p   = mac(v, 4096, p, 12, 0)
    t   = mac(P01, 8192, P00, 12, 0)
    t   = mac(P11, 4096, t, 12, 0)
    P00 = mac(KF_Q_POS, 4096, t, 12, 0)
    P01 = mac(P11, 4096, P01, 12, 0)
    P11 = mac(KF_Q_VEL, 4096, P11, 12, 0)

Update with a measurement ``z``, for each axis::

    S = mac(P00, 4096, KF_R, 12, 0);  if S < 1 then S = 1
    e = position of the leading one of S (0 to 30)
    m = S << (29 - e) if e <= 29, else S >> 1
    y = Y0[m bits 28:26],   Y0[j] = floor(2^33 / (17 + 2j) + 1/2)
    twice:  t = mac(m, y, 0, 29, 0);  u = mac(t, -4096, 2^30, 12, 0);  y = mac(y, u, 0, 29, 0)
    K0  = mac(P00, y, 0, 17 + e, 0)
    K1  = mac(P01, y, 0, 17 + e, 0)
    r   = mac(p, -4096, z, 12, 0)
    p   = mac(K0, r, p, 12, 0)
    v   = mac(K1, r, v, 12, 0)
    P11 = mac(K1, P01, P11, 12, 1)
    P01 = mac(K0, P01, P01, 12, 1)
    P00 = mac(K0, P00, P00, 12, 1)

This is the Newton-Raphson reciprocal ``y = y (2 - m y)`` on the normalised
``m``, so ``K0 = P00 / S`` and ``K1 = P01 / S`` in Q20.12. (``u`` is
``2^30 - t``.)

Search regions
~~~~~~~~~~~~~~

For each live track in index order, from its predicted state: the centre level
``kc`` is the number of levels ``k`` from 1 to ``PYRAMID - 1`` with
``ps >= SPLIT12[k]``. The levels searched are ``kc - 1``, ``kc`` and
``kc + 1``, in that order, leaving out those below 0 or at ``PYRAMID`` and
above. At level ``k`` of width ``W`` and height ``H``, with ``M`` =
``SEARCH_MARGIN``::

    cx = mac(px, INV16[k], 0, 16, 0) >> 12      (arithmetic)
    cy = mac(py, INV16[k], 0, 16, 0) >> 12
    x_lo = max(cx - 12 - M, 0);  x_hi = min(cx - 12 + M, W - 24)
    y_lo = max(cy - 12 - M, 0);  y_hi = min(cy - 12 + M, H - 24)

Nothing is searched at that level when ``x_lo > x_hi`` or ``y_lo > y_hi``.
Otherwise the bands have ``x0 = x_lo, x_lo + N_WIN, ...`` while ``x0 <= x_hi``,
``y0 = y_lo`` and ``rows = y_hi - y_lo + 24``, with window ``i`` masked in when
``x0 + i <= W - 24``.

Raster
~~~~~~

While ``RASTER`` is 1, the raster runs in every frame at the lowest priority,
whatever the tracks do, so that new faces are found while others are tracked.
Its cursor walks the bands ``x0 = 0, N_WIN, 2 N_WIN, ...`` (while
``x0 <= W - 24``) of level 0, then of level 1, and so on to level
``PYRAMID - 1``, and then starts again at level 0. A raster band has
``y0 = 0``, ``rows = H`` and the same window mask rule. A frame takes at most
``RASTER_QUOTA[15:0]`` raster bands, or ``RASTER_QUOTA[31:16]`` when it starts
with no live track or the previous frame lost one (dropped a track in its
bookkeeping). The cursor keeps its place from frame to frame and is cleared by
a core reset. The cursor holds the level and column of the next raster band
and is checked against the frame's ``PYRAMID`` and level table when it is
next used: a column past ``W - 24`` of its level moves it to column 0 of the
next level, and a level at or above ``PYRAMID`` to level 0, column 0. A quota
larger than one pass scans
bands again within the frame. The frame tag counts modulo 256.

Every hit is counted, in its group and in ``FRAME_STATS``, also where raster
and tracking bands overlap. The hit count of ``FRAME_STATS`` includes hits
dropped for a full group table, and its detection count includes detections
later dropped as second views or for lack of a free track. Bytes of a row past
the level's width never affect a result.

Grouping
~~~~~~~~

Every hit ``(k, x, y)`` falls into the group with key
``{k, y >> 3, x >> 3}``. A group keeps the smallest and largest ``x`` and
``y`` of its hits and a hit count, saturated at 15, so the groups of a frame
do not depend on the order in which hits arrive. The table holds 64 groups.
When it is full, a hit whose key is not in the table is dropped and
``GROUP_OVERFLOW`` is set, and which groups survive then depends on the order
of arrival. The table is cleared when the frame closes.

At the close, each group with at least ``MIN_GROUP_HITS`` hits is a detection
with, in Q20.12::

    cxk = (x_min + x_max) * 2^11 + 12 * 2^12;   cx = mac(cxk, SCALE16[k], 0, 16, 0)
    cyk = (y_min + y_max) * 2^11 + 12 * 2^12;   cy = mac(cyk, SCALE16[k], 0, 16, 0)
    s   = SIZE12[k]

Detections are ordered by their key, as a number.

Association and track bookkeeping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The distance from a detection to a track is ``|cx - px| + |cy - py|`` and the
track's gate is ``ps >> 1``, from its predicted state. A detection at exactly
the gate distance is inside the gate.

1. For each live track in index order, the free detection at the least
   distance within the gate is taken, the least key winning a tie.
2. For each live track in index order: with a detection, the track is updated
   with ``z = (cx, cy, s)``, its hit count goes up by one (saturated at 15) and
   its miss count is cleared. Without one, its miss count goes up by one, and
   the track is dropped when the count exceeds ``MAX_MISSES``. The miss count
   saturates at 15, so ``MAX_MISSES`` = 15 never drops a track. A dropped
   index can be taken by a new track in step 3 of the same frame.
3. For each free detection in key order: if it lies within the gate of a live
   track (for the gate, that track's present state), it is dropped as a second
   view of that face. Otherwise it opens a track at the lowest free index,
   with ``p = z``, ``v = 0``, ``P00 = KF_P_POS``, ``P01 = 0``,
   ``P11 = KF_P_VEL`` on every axis, hit count 1 and miss count 0. With no
   free index, it is dropped and ``TRACK_OVERFLOW`` is set.
4. Each live track with at least ``CONFIRM_HITS`` hits sends a box record, in
   index order, with each field ``(q + 2048) >> 12`` clipped to 0 to 4095,
   its hit count and its miss count as they stand after steps 2 and 3. A
   track that a detection updated or opened in this frame sends miss count
   0. The end record follows.

NoC reads and staging
~~~~~~~~~~~~~~~~~~~~~

Each pixel row of a band is read with one burst from byte address
``LVL_BASE[k] + (y0 + r) * LVL_STRIDE[k] + x0`` rounded down to 16 bytes,
2 or 3 beats long, or with two bursts where the row would cross a 4 KB
boundary. The staging buffer, four ``fakeram_256x64`` used as two 128-bit
banks, keeps a queue of rows for each lane, aligned so that a row's first
byte is the band's first pixel. A lane's queue is filled while it has room,
and read towards the lane at the pace that its ``band_ready`` allows, so that
each lane is fed independently of the others. Fills and reads share each
bank's port cycle by cycle.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - mode
     - settings
   * - ``func``
     - ``clk`` at 841.75 ps, ``clk_ctl`` at 1,683.5 ps, ``test_mode`` = 0,
       ``scan_en`` = 0
   * - ``shift``
     - ``test_mode`` = 1, every register on ``clk`` at 5 ns, the divider
       bypassed, memories disabled; ``scan_en`` is left free, so that both
       shift and capture paths are timed with the bypass in place

The divider and its bypass multiplexer sit behind wrappers. In ``shift`` mode
``clk_ctl`` is ``clk`` itself, so capture paths between the control and core
registers are timed for hold with the bypass in place.

Resets
------

Both reset pins may change at any time. Each is sampled by a two-register
synchronizer, and every register behind the synchronizers has a synchronous
reset, because the kit's scan registers have none. A synchronizer asserts and
releases its reset at edges of its clock, two edges after the pin, so every
register that takes a reset sees it change at the same edge. This holds for
the registers that a reset does not clear as well, such as the copied frame
settings, the cascade write to the lanes and the NoC master's address and
burst count, which load on conditions that include a reset.

- ``rst_n`` has one synchronizer on ``clk``. The lanes take the core reset
  through a register of the top and one of their own, two edges after the
  top's units. The top therefore holds the core reset two edges longer than
  its synchronizer, so that every core reset lasts at least three edges and
  the hits that a lane sends before its own reset land while the top is
  still in reset.
- ``rst_ctl_n`` has one on ``clk_ctl`` for the control registers, and one on
  ``clk`` through which the core sees the control reset. The second asserts
  on a ``clk`` edge before any control register clears, and runs while the
  divider is stopped. The core ignores the control registers while it sees
  the control reset.
- The system reset is both synchronized resets at once, so it never clears
  the NoC master's count while the core runs.

The edges at which each reset acts and ends at the ports are given in the
interface note.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - system (both asserted)
     - Everything, as at power-up, including the clock divider, the NoC
       master's address channel and its count of outstanding bursts. Both
       resets low at one rising edge of ``clk`` is a system reset, and the
       NoC must be reset with it. The integration notes give the low times
       that make one or keep two resets apart. Released ``rst_n`` first and
       ``rst_ctl_n`` at least 16 core cycles later.
   * - ``rst_n`` alone
     - Clears the lanes, the tracks, the scheduler, the frame controller and
       the NoC master except its address channel (``noc_arvalid``,
       ``noc_araddr``, ``noc_arlen``) and outstanding count. An address
       already on ``noc_ar*`` completes its handshake, ``noc_rready``
       is 0 during the reset, and afterwards the master drains and discards
       the beats of bursts issued before it. The control registers and
       ``clk_ctl`` keep running. Cascade commits on ``ctl_`` wait until the
       reset ends. The next frame sends the lane configuration again. The
       lanes' cascade memories have no reset and keep the cascade last
       loaded, so a band sent after the reset without a cascade load is
       walked with that cascade. The registers that carry interrupt events
       to the control side are cleared only by a system reset, so an event
       raised before the reset acts still reaches ``IRQ_STATUS``, and an end
       record that has moved still sets ``FRAME_DONE``.
   * - ``rst_ctl_n`` alone
     - Clears ``IRQ_STATUS``, the ``CSC_DATA`` words, a pending doorbell and
       every RW register except the level table. ``STATUS``,
       ``FRAME_STATS``, ``PERF_CYCLES`` and ``PERF_SLOTS`` come from the core
       and keep their values, ``PENDING`` aside. The level table, which has
       no reset, is kept. A running frame finishes with the settings that it
       copied. A commit that waits for the core is dropped: the word is not
       written and the write gets no response. A doorbell or a commit that
       the core takes at the first two ``clk`` edges at which ``rst_ctl_n``
       is 0, before it sees the reset, starts its frame or writes its word
       whole, and whether that write then gets its response is free.

No port accepts a transfer while the logic behind it is in reset: the ready
outputs of ``ctl_``, ``noc_r`` and the lane links are 0 then, and
``box_valid`` is 0. In a system reset ``clk_ctl`` stops, so the ``ctl_``
outputs keep their levels, with no edge to take a transfer, until the control
registers clear after the divider starts again.

Test
----

Every register except those of the reset synchronizers and the clock divider
is a scan register. Each lane has four chains, brought to its ``scan_`` pins.
The top has four chains. Top chain ``j`` runs from ``scan_in[j]`` through
chain ``j`` of lanes 0 to 3 in turn, then through the top's own registers, to
``scan_out[j]``. No chain ends on a synchronizer's first stage.

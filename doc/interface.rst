Interface
=========

This note gives everything that can be seen at the ports of ``fdt_top`` and
``fdt_lane``: the signals, the link protocols, the record formats and the
control registers. The behaviour behind them is in the specification. Sizes
below are for ``N_WIN`` = 2, the value built.

Top ports
---------

All ports except ``ctl_*`` and ``clk_ctl_o`` belong to the core clock ``clk``.
The ``ctl_*`` ports belong to the divided clock ``clk_ctl``, which is forwarded
on ``clk_ctl_o``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1,188 MHz (841.75 ps)
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low, may change at any time
   * - ``rst_ctl_n``
     - in
     - 1
     - control-domain reset, active low, may change at any time
   * - ``clk_ctl_o``
     - out
     - 1
     - ``clk_ctl`` forwarded to the control port's master
   * - ``test_mode``
     - in
     - 1
     - 1 in every test mode: divider bypassed, memories disabled
   * - ``scan_en``
     - in
     - 1
     - 1 shifts every scan chain
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs
   * - ``noc_araddr``
     - out
     - 32
     - AXI4 read address, byte address, 16-byte aligned
   * - ``noc_arlen``
     - out
     - 8
     - AXI4 burst length minus one (0 to 2)
   * - ``noc_arvalid``
     - out
     - 1
     - AXI4 read address valid
   * - ``noc_arready``
     - in
     - 1
     - AXI4 read address ready
   * - ``noc_rdata``
     - in
     - 128
     - AXI4 read data
   * - ``noc_rresp``
     - in
     - 2
     - AXI4 read response
   * - ``noc_rlast``
     - in
     - 1
     - AXI4 last beat of a burst
   * - ``noc_rvalid``
     - in
     - 1
     - AXI4 read data valid
   * - ``noc_rready``
     - out
     - 1
     - AXI4 read data ready
   * - ``ctl_awaddr``
     - in
     - 12
     - AXI4-Lite write address
   * - ``ctl_awvalid`` / ``ctl_awready``
     - in / out
     - 1
     - write address handshake
   * - ``ctl_wdata``
     - in
     - 32
     - write data
   * - ``ctl_wstrb``
     - in
     - 4
     - write strobes
   * - ``ctl_wvalid`` / ``ctl_wready``
     - in / out
     - 1
     - write data handshake
   * - ``ctl_bresp``
     - out
     - 2
     - write response
   * - ``ctl_bvalid`` / ``ctl_bready``
     - out / in
     - 1
     - write response handshake
   * - ``ctl_araddr``
     - in
     - 12
     - read address
   * - ``ctl_arvalid`` / ``ctl_arready``
     - in / out
     - 1
     - read address handshake
   * - ``ctl_rdata``
     - out
     - 32
     - read data
   * - ``ctl_rresp``
     - out
     - 2
     - read response
   * - ``ctl_rvalid`` / ``ctl_rready``
     - out / in
     - 1
     - read data handshake
   * - ``ctl_irq``
     - out
     - 1
     - interrupt, level, from a register
   * - ``box_data``
     - out
     - 64
     - face-box record
   * - ``box_valid``
     - out
     - 1
     - record valid
   * - ``box_ready``
     - in
     - 1
     - record ready

The AXI4 attributes that the master does not drive are fixed, and the
integration ties them: ARSIZE 3'b100 (16 bytes), ARBURST INCR, ARID 0,
ARLOCK 0, ARCACHE 4'b0011, ARPROT 3'b000, ARQOS 0. Every burst reads 1 to 3
beats and never crosses a 4 KB boundary. At most eight bursts are
outstanding. Read data is returned in order, since every burst has ARID 0.

Every output of the top leaves a register, through buffers only, except
``clk_ctl_o``, which is the clock itself, and the scan outputs in ``func``
mode, which are not used there.

Lane ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk`` (from a register in
       the top)
   * - ``test_mode``
     - in
     - 1
     - 1 in every test mode: memories disabled
   * - ``scan_en``
     - in
     - 1
     - 1 shifts every scan chain
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 4
     - scan chains
   * - ``band_data``
     - in
     - 128
     - band link data
   * - ``band_valid``
     - in
     - 1
     - band link valid
   * - ``band_ready``
     - out
     - 1
     - band link ready
   * - ``hit_data``
     - out
     - 32
     - hit link data
   * - ``hit_valid``
     - out
     - 1
     - hit link valid
   * - ``hit_ready``
     - in
     - 1
     - hit link ready
   * - ``csc_valid``
     - in
     - 1
     - cascade or configuration write
   * - ``csc_addr``
     - in
     - 10
     - bit 9 = 0: cascade word address in bits 8:0; bit 9 = 1: configuration
   * - ``csc_data``
     - in
     - 128
     - cascade word, or configuration in bits 16:0

The lane has no other port. Every lane input lands in a register and every
lane output leaves one, with only buffers between the register and the pin.

Lane links
----------

The ``band_``, ``hit_`` and ``csc_`` links are registered at both ends: every
signal, ``ready`` included, leaves a register on one side and lands in a
register on the other. The usual AXI rule, a transfer when valid and ready are
high at one edge, cannot work across two registers, so these links use the
following rule.

- A beat is sent in every cycle in which the sender's ``valid`` register is 1.
  The receiver takes every such beat.
- The sender may load a new beat into its output register only in a cycle in
  which its own registered copy of ``ready`` is 1.
- A receiver with a queue of ``D`` entries drives its ``ready`` register to 1
  in the cycle after one that ended with at most ``D - 4`` entries in use, and
  to 0 otherwise. Up to three beats can still arrive after ``ready`` falls,
  and this rule leaves room for them.
- ``ready`` is 0 while the receiver is in reset, and the sender's ``valid`` is
  0 while the sender is in reset.

The ``csc_`` link has no ``ready``. The top writes a lane only while that lane
holds no band, and the lane takes a write in any cycle outside reset.

The lane takes ``rst_n`` into a register of its own. It is in reset from the
second rising edge at which ``rst_n`` is 0 to the first edge at which it is 1
again, so a ``csc_`` write at that edge is dropped and writes are taken from
the next edge on. ``band_ready`` is first 1 at the third edge after ``rst_n``
rises. The top's rule for its own ready outputs, given below, counts from its
own reset pins.

The top's link registers sit in the top's area above each lane's pins, and the
lane's sit at its north edge. Nothing else lies in the channel.

Band format
-----------

A band is a header beat followed by two beats for each pixel row.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 7:0
     - frame tag
   * - 12:8
     - pyramid level (0 to 23)
   * - 15:13
     - 0
   * - 27:16
     - ``x0``: level column of window 0 and of the band's first pixel
   * - 31:28
     - 0
   * - 43:32
     - ``y0``: level row of the band's first pixel row
   * - 47:44
     - 0
   * - 59:48
     - ``rows``: pixel rows in the band, 24 to 4095
   * - 63:60
     - 0
   * - 63+N_WIN:64
     - window mask: bit ``i`` is 1 when window ``i`` lies inside the level
   * - 127:64+N_WIN
     - 0

Pixel row ``r`` of the band is carried in beats ``2r + 1`` and ``2r + 2``.
Byte ``j`` of the first beat is the pixel at level column ``x0 + j``, and byte
``j`` of the second beat the pixel at ``x0 + 16 + j``. Only the first
``23 + N_WIN`` pixels are used. The rest of the second beat is not defined.

Hit format
----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31:30
     - kind: 2'b01 hit, 2'b10 band done, 2'b11 band statistics
   * - 29
     - 0 (statistics: bit 29 of the count)
   * - 28:24
     - pyramid level of the band
   * - 23:12
     - hit: window row ``y0 + w``; band done: bits 19:8 hold the band's hit
       count, saturated at 4095
   * - 11:0
     - hit: window column ``x0 + i``; band done: bits 7:0 hold the frame tag

A lane sends the hits of one window row in window order, rows in increasing
order, then the band's statistics record and then its band-done record. A
window is named by its top-left pixel. The statistics record carries in bits
29:0 the number of evaluator slots of the band in which an evaluator took a
rectangle of a live window (saturated at 2^30 - 1).

Cascade word
------------

The cascade is a list of up to 512 feature words at lane addresses 0 to 511.
The walker starts every window row at address 0 and stops after the word that
has both ``stage_end`` and ``last`` set. Word 511 always ends a stage and the
walk, whatever its flags, and its stage threshold is compared.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 21:0
     - rectangle 0
   * - 43:22
     - rectangle 1
   * - 65:44
     - rectangle 2
   * - 66
     - rectangle 2 is used
   * - 67
     - ``stage_end``: the last feature of a stage
   * - 68
     - ``last``: the last stage (only with ``stage_end``)
   * - 71:69
     - 0
   * - 83:72
     - left leaf value, signed
   * - 95:84
     - right leaf value, signed
   * - 111:96
     - feature threshold, signed
   * - 127:112
     - stage threshold, signed (read only with ``stage_end``)

.. list-table:: Rectangle
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 4:0
     - ``x``, 0 to 23
   * - 9:5
     - ``y``, 0 to 23
   * - 14:10
     - ``w``, 1 to 24, with ``x + w`` at most 24
   * - 19:15
     - ``h``, 1 to 24, with ``y + h`` at most 24
   * - 21:20
     - weight: 0 = -1, 1 = +1, 2 = +2, 3 = +3

The lane configuration is one word, written with ``csc_addr`` = 10'h200. Its
bits 16:0 are the normalizer floor.

Face-box link
-------------

``box_`` is an ordinary valid/ready link: a record moves at a rising edge of
``clk`` at which ``box_valid`` and ``box_ready`` are both 1. ``box_valid``
stays 1, with ``box_data`` unchanged, until the record moves. At the end of
each frame the top sends one box record for each confirmed track, in track
order, and then one end record, also when it sent no box.

.. list-table:: Box record
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:62
     - 2'b01
   * - 61:56
     - track index
   * - 55:52
     - hit count of the track, saturated at 15
   * - 51:40
     - box centre, column, level-0 pixels
   * - 39:28
     - box centre, row, level-0 pixels
   * - 27:16
     - box size, level-0 pixels
   * - 15:12
     - 0
   * - 11:8
     - miss count of the track after this frame's update: 0 when a
       detection updated or opened the track in this frame, otherwise the
       number of frames since its last detection, saturated at 15
   * - 7:0
     - frame tag

Release 1.1 and earlier send 0 in bits 11:8. The miss count lets the
exposure statistics tell a box that a detection matched in this frame from
one that the tracker only predicted.

.. list-table:: End record
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:62
     - 2'b10
   * - 61:15
     - 0
   * - 14:8
     - number of box records sent for the frame, 0 to 64
   * - 7:0
     - frame tag

Control registers
-----------------

The control port is an AXI4-Lite slave with 32-bit data and a 12-bit byte
address, on ``clk_ctl``. It takes one write and one read at a time. A write
whose ``ctl_wstrb`` is not 4'b1111, a write to a read-only register and any
access to an address not listed gets SLVERR and changes nothing. Reads of
unlisted addresses return 0 with SLVERR. The write address and write data may
come in either order or together. Bits outside a register's listed fields
read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 32'h4644_5410 + ``N_WIN`` (32'h4644_5412)
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``: doorbells start frames; bit 1 ``RASTER``: the
       background raster runs
   * - 0x008
     - ``DOORBELL``
     - WO
     - a write with bit 0 = 1 asks for a frame; reads as 0
   * - 0x00C
     - ``STATUS``
     - RO
     - bit 0 ``BUSY``; bit 1 ``PENDING`` (a doorbell waits); bit 2
       ``CORE_RESET`` (the core domain is in reset); bits 15:8 tag of the
       last finished frame; bits 22:16 live tracks
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - bit 0 ``FRAME_DONE``; bit 1 ``BUS_ERROR``; bit 2 ``GROUP_OVERFLOW``;
       bit 3 ``TRACK_OVERFLOW``; bit 4 ``DOORBELL_OVERRUN``
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - bits 4:0, one for each ``IRQ_STATUS`` bit
   * - 0x018
     - ``PYRAMID``
     - RW
     - bits 4:0 number of levels, 1 to 24
   * - 0x01C
     - ``RASTER_QUOTA``
     - RW
     - bits 15:0 raster bands for each frame while tracks are held; bits
       31:16 raster bands for a frame that starts with no live track or
       after a track was lost
   * - 0x020
     - ``TRACK_CFG``
     - RW
     - bits 3:0 ``CONFIRM_HITS``; bits 7:4 ``MAX_MISSES``; bits 11:8
       ``MIN_GROUP_HITS``; bits 23:16 ``SEARCH_MARGIN``, level pixels
   * - 0x024
     - ``KF_Q_POS``
     - RW
     - process noise added to the position variance, Q20.12
   * - 0x028
     - ``KF_Q_VEL``
     - RW
     - process noise added to the velocity variance, Q20.12
   * - 0x02C
     - ``KF_R``
     - RW
     - measurement noise, Q20.12, at least 1.0
   * - 0x030
     - ``KF_P_POS``
     - RW
     - position variance of a new track, Q20.12
   * - 0x034
     - ``KF_P_VEL``
     - RW
     - velocity variance of a new track, Q20.12
   * - 0x038
     - ``NORM_FLOOR``
     - RW
     - bits 16:0, the least normalizer that the lanes use
   * - 0x03C
     - ``FRAME_STATS``
     - RO
     - bits 15:0 hits received in the last finished frame (saturated);
       bits 22:16 detections in it; bits 31:24 bands evaluated in it
       (saturated at 255)
   * - 0x058
     - ``PERF_CYCLES``
     - RO
     - core cycles of the last finished frame from its first band sent to
       its last band-done record received
   * - 0x05C
     - ``PERF_SLOTS``
     - RO
     - live evaluator slots of the last finished frame, summed over the
       lanes' statistics records
   * - 0x040
     - ``CSC_ADDR``
     - RW
     - bits 8:0 address of the next cascade word
   * - 0x044 to 0x050
     - ``CSC_DATA0`` to ``CSC_DATA3``
     - WO
     - bits 31:0 to 127:96 of a cascade word; the write to ``CSC_DATA3``
       commits the word to every lane and adds one to ``CSC_ADDR``
   * - 0x100 + 16k
     - ``LVL_BASE[k]``
     - RW
     - byte address of level ``k``'s first pixel, bits 31:4 (bits 3:0 read 0)
   * - 0x104 + 16k
     - ``LVL_SIZE[k]``
     - RW
     - bits 11:0 width, bits 27:16 height, in pixels, each at least 24
   * - 0x108 + 16k
     - ``LVL_STRIDE[k]``
     - RW
     - bits 15:4 row pitch in bytes (bits 3:0 read 0)

``k`` runs from 0 to 23. ``ctl_irq`` is 1 while any bit of ``IRQ_STATUS``
whose enable is 1 is set, one ``clk_ctl`` cycle after the bit changes.

A few rules complete the map:

- An address whose bits 1:0 are not 0 gets SLVERR. ``DOORBELL`` and
  ``CSC_DATA0`` to ``CSC_DATA3`` read as 0 with OKAY. ``ctl_rvalid`` rises
  at the ``clk_ctl`` edge after the one that takes the read address, with the
  value that the register holds just before that later edge.
- A control reset clears ``IRQ_STATUS``, the ``CSC_DATA`` words, a pending
  doorbell and every RW register except the level table. ``STATUS``,
  ``FRAME_STATS``, ``PERF_CYCLES`` and ``PERF_SLOTS`` come from the core and
  keep their values, ``PENDING`` aside. Software writes the registers again
  after it.
- ``PYRAMID`` above 24 acts as 24, and 0 gives no band.
- ``FRAME_STATS``, ``PERF_CYCLES``, ``PERF_SLOTS`` and the tag in ``STATUS``
  change when a frame's end record has moved, and hold until the next frame
  ends. They read 0 after a core reset. ``PERF_CYCLES`` is 0 for a frame with
  no band, and ``PERF_SLOTS`` saturates at 2^32 - 1.
- ``FRAME_DONE`` is set once a frame's end record has moved on ``box_*``,
  also when a core reset follows at once, and never ahead of the frame's
  ``FRAME_STATS``, ``PERF_*`` and ``STATUS`` tag. A core reset that acts
  before those have changed clears them, so they then read 0.
- ``BUS_ERROR`` is set only by beats that are used. A beat taken at or before
  the first ``clk`` edge at which ``rst_n`` is 0 is used, although the reset
  follows. One taken later, and the beats drained after a core reset, never
  set it.
- ``ENABLE`` is checked when the doorbell is written. A pending doorbell is
  dropped by a reset of either domain, unless the core has taken it before
  it sees that reset.
- Each reset pin is sampled by two registers on a clock of its own side, so
  the top acts on it two edges late. The registers behind ``rst_n`` are in
  reset at every rising edge of ``clk`` that comes two, three or four edges
  after one at which ``rst_n`` is 0, so a core reset lasts two edges longer
  than the pin is seen low. The control registers behind ``rst_ctl_n`` are in
  reset at every rising edge of ``clk_ctl`` that comes two edges after one at
  which ``rst_ctl_n`` is 0. ``STATUS.CORE_RESET`` is 1 from the first edge at
  which the core is in reset to the second edge after its last one.
- The domain's ready outputs and ``box_valid`` are 0 at every edge that comes
  one edge after one at which that domain is in reset. At the edges before
  the reset acts the logic runs as without it, and a transfer at the edge at
  which the reset acts is still taken at the port. A NoC beat taken there is counted
  and drained, and a box record taken there has moved, so an end record then
  sets ``FRAME_DONE``. A control port request whose response has not been
  taken by the edge at which the control reset acts is lost, and so is the
  response.
- The core sees ``rst_ctl_n`` through registers on ``clk`` and through the
  control registers' own reset. It ignores the control registers at every
  ``clk`` edge that comes two edges after one at which ``rst_ctl_n`` is 0,
  which is before any of them clears, and at every edge until the
  ``clk_ctl`` edge at which their reset ends. The level table has no reset
  and a running frame reads it throughout.
- Both reset pins 0 at one rising edge of ``clk`` make a system reset, which
  acts two edges later. ``clk_ctl_o`` is low from that edge, and its first
  rising edge after the reset is the third ``clk`` edge at which ``rst_n`` is
  1. The ``ctl_*`` outputs are known from the third rising edge of
  ``clk_ctl_o`` after it.
- A reset is complete at the ports when its pin is 0 at three or more
  consecutive rising edges of its domain's clock (``clk_ctl`` for
  ``rst_ctl_n``). A system reset is complete when both pins are 0 together
  at three or more consecutive rising edges of ``clk``, with the NoC in
  reset at each of them. The top's reset then
  acts before a partner reset with the same pin leaves its own (the control
  port's master with ``rst_ctl_n``, a face-box receiver with ``rst_n``, the
  NoC with a system reset). From the partner's first edge out of reset the
  port offers no response, box record or NoC request from before the reset,
  and takes no request that the reset then drops.
- A pin that is 0 at one or two rising edges clears every register behind
  it, as a longer pulse does, but a partner reset with the same pin leaves
  reset first. After a control reset of one edge such a master can have a
  request taken at the edge at which the control registers clear, and lost.
  After one or two edges it can be offered the response of a request from
  before its reset. After a core reset of one or two edges a box receiver
  reset with ``rst_n`` can be offered the record that waited before its
  reset. A system reset of one or two edges can show ``noc_arvalid`` at 1 at
  the NoC's first edge out of reset, for a burst that the reset has removed
  from the outstanding count, and the master then stops reading when the
  burst's beats arrive.
- A pulse that spans no rising edge of its clock is not a reset of this
  design.
- An interrupt event that reaches the control registers while they are in
  reset is lost. A frame that ends then does not set ``FRAME_DONE``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - A doorbell while a frame runs
     - ``PENDING`` is set and the frame starts when the running one ends.
   * - A doorbell while one is pending
     - The two become one. ``DOORBELL_OVERRUN`` is set.
   * - A doorbell while ``ENABLE`` is 0, or while the core is in reset
     - Ignored; the write gets OKAY.
   * - A commit to ``CSC_DATA3`` while a frame runs or the core is in reset
     - The write response waits until the core is idle and out of reset,
       then the word is written to every lane. Reads are served meanwhile.
       A commit that the core takes at an edge before a core reset acts is
       written and gets its response.
   * - A commit and a pending doorbell both wait for a running frame
     - The word is written when the frame ends, before the pending frame
       starts, so that frame walks the new word.
   * - An ``IRQ_STATUS`` clear in the cycle that the same bit is set again
     - The bit stays set.
   * - A read and a write of the same register at one edge
     - The order is free. The read returns either the old or the new value.
   * - Writes to ``CTRL``, ``PYRAMID``, ``RASTER_QUOTA``, ``TRACK_CFG``,
       ``KF_*`` and ``NORM_FLOOR`` during a frame
     - They act from the next frame, which copies them when it starts.
   * - Writes to ``LVL_*`` during a frame
     - The running frame reads the level table while it fetches. Software
       writes it only while ``BUSY`` is 0.
   * - A NoC read response other than OKAY
     - The beat is used as returned and ``BUS_ERROR`` is set. EXOKAY counts
       as an error too, because the engine issues no exclusive read.
   * - ``box_ready`` held at 0
     - The frame does not end until its end record has moved. A doorbell
       then waits as pending.
   * - A full group table and a hit that opens a new group
     - The hit is dropped and ``GROUP_OVERFLOW`` is set. ``hit_`` is never
       held back for lack of a group.
   * - No free track for a new detection
     - The detection is dropped and ``TRACK_OVERFLOW`` is set.

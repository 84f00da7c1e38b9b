edp_rx block specification
==========================

edp_rx is the four-lane embedded DisplayPort receiver of a notebook timing
controller, built in sky130 with the sky130_fd_sc_hd library and the
sky130_sram_macros. Each of four lane front ends takes four 10-bit symbols per
lane clock from the PHY, decodes and descrambles them and writes an elastic
buffer. On the link clock the four lanes are aligned, the stream is parsed,
secondary data packets are stored for the controller and pixels are packed
into a two-line buffer. On the pixel clock that buffer is read at the
regenerated video timing and two pixels are driven per clock. A tracker
compares the pixels that the stream's M/N ratio predicts with those delivered
and steers the video PLL. The controller reaches the registers over APB on
its own clock.

The block is one flat level, ``edp_rx``. Its ports, stream formats, register
map and every rule that can be observed from outside are given in the
document Ports and Registers. This document gives the structure, the
physical design and the derivation of the main sizes and margins.

Function
--------

Lane front end
~~~~~~~~~~~~~~

There are four instances of ``rx_lane``, one per lane, each with the
parameter ``ELASTIC_DEPTH`` (16 entries planned, any even value from 8 to 24
accepted). The write side runs on the lane clock ``rclkk``. The 40-bit lane
word is captured in an input register. Four 8b/10b decoders with running
disparity, the descrambler and the marker detection (BS, SR, code and
disparity errors) sit between the input register and the buffer entry, so a
word is in the buffer one lane clock after it is captured. An entry holds 36
bits, four symbols of eight data bits and a K flag, with the lap bit of the
write pointer beside them, and has its own clock gate. The write pointer is loaded in Gray code on the write edge beside the
storage. For a depth that is not a power of two the pointer runs over the
middle 2 × ``ELASTIC_DEPTH`` codes of the next larger reflected Gray code, so
that the wrap also changes one bit. Code and disparity errors are counted in
the lane clock domain and saturate.

The read side of each lane runs on ``lclk`` and is placed beside that lane's
storage. It contains the two-stage synchronizer of the Gray write pointer,
the occupancy and overflow logic, the read pointer, a 16-to-1 read mux, a
36-bit read register and one transport register toward the deskew. An
overflow, an occupancy that would exceed ``ELASTIC_DEPTH``, sets the read
pointer to the synchronized write pointer and is counted. The synchronized
pointer lags the writer by up to three ``lclk`` cycles, so an overflow is
also taken when the entry at the read pointer, shown written by that
pointer, holds a lap bit other than the reader's. That entry has been
overwritten, and it is not read.

Deskew
~~~~~~

``lane_deskew`` has a three-entry buffer per lane at its input, which absorbs
the different synchronizer phases of the four lanes. The lanes are taken
together only in a cycle in which each buffer has an entry.

The search begins with a skip, in which every lane is popped freely. The
skip ends once no lane has taken a BS (or SR) for a whole skip window, which
outlasts the tolerated skew. At its end all four lanes are therefore between
the same two BSs, wherever in the line each lane entered the search. Each
lane is then read up to its next BS and held there until all four lanes
have found one, and every lane is rotated so that its BS lands at symbol
time 0 of the aligned vector. The hold window runs from the first lane
found, and when it expires the search starts again with a skip. The two
windows are derived under Elastic depth and skew tolerance.

Once aligned, the lanes are read in lock step, and each later BS or SR must
appear on all four lanes in the same aligned cycle and at the same symbol
time. A mismatch in either, or a BS missing on some lane, is a failed check
and is counted, but it is otherwise ignored. After two failed checks in a
row the lanes are still in step, so the search holds each lane at its next
BS without a skip. An elastic overflow on any lane or a lane going down
starts the search again with a skip. While a lane is down the search waits
for it and the other lanes are popped and discarded, so they cannot
overflow.

The aligned vector holds 16 symbols (144 bits) and is registered with a
valid bit. Because ``lclk`` is faster than the lane words arrive, about one
cycle in six carries no vector (see Throughput).

Stream parser
~~~~~~~~~~~~~

The transmitter places control symbols on all four lanes at the same symbol
time, so ``stream_parser`` works on four symbol times of four lanes each per
aligned vector. It tracks horizontal and vertical blanking and the transfer
units, drops fill between FS and FE, captures the main stream attributes
(MSA) and passes pixel bytes with line and frame marks to the gearbox.
Lanes 0 to 2 each carry a copy of Mvid, and the parser compares the three
copies as the bytes arrive. An MSA whose copies differ is dropped and
counted, which catches a garbled lane among lanes 0 to 2.
Secondary data packets leave the parser at up to four 32-bit words per cycle
toward ``packet_store``. The start of each vertical blanking, taken from the
VB-ID flag, is sent to the pixel side through a toggle synchronizer.

Packet store
~~~~~~~~~~~~

``packet_store`` contains a 16-word staging FIFO in flip-flops and the
256 × 32 packet memory. The FIFO drains one word per ``lclk`` cycle into
port 0 of the memory, and the controller reads port 1 on ``aclk`` through
the register window. The memory is a ring of packet records whose write
pointer advances only after a complete record is written. The accepted
burst is derived under Packet staging below.

A packet record ends only at the packet's SE. When the parser leaves a
packet on a BS, a BE or another SS, it passes a record end marked as
aborted, which takes a staging entry like any end. The drain then drops the
record, leaves the write pointer where it was and counts the packet as an
overflow. A realignment always resumes at a BS, so a packet whose SE is lost
to it is dropped whole instead of being stored with words from either side
of the gap. If the aborted end itself finds no room in the FIFO, it is
counted at admission, and the next start entry discards the words already
written.

Pixel gearbox and line buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane k carries every fourth pixel of a line, starting with pixel k. In
``pixel_gearbox`` each lane assembles six bytes, which are pixels k and
k + 4, and one 192-bit word of eight pixels is written across the six SRAMs
of ``line_buffer``. The gearbox's output register is split into six 32-bit
slices, one beside the write pins of each SRAM. The assemblers start every
line empty, so bytes left over from a damaged line are dropped and counted
instead of shifting the next line. Writing starts at the first active line
of a frame.

The line buffer is a dual-clock FIFO of 192-bit words with 10-bit Gray write
and read pointers over its 512 words. Write is on ``lclk`` (SRAM port 0),
read on ``pclk`` (SRAM port 1), and the read data is registered at once.

Words left by a damaged frame are discarded at the frame boundary. The
gearbox passes each start of vertical blanking from the parser down its
pipeline beside the words, and the write side records as the frame end
address the write address past every word written up to and in the cycle of
that blanking start, since a line's last word can be written on the same
edge. A ``cdc_handshake`` carries it to
``pclk``. At the start of the output's vertical blanking the read address
jumps to the frame end address, so the discard takes one cycle, and the words
of the next frame that are already written stay in the buffer. An address
that arrives after that instant is still taken up to the first read of the
next frame. An address is taken only while it lies between the read
address and the write pointer seen at the start of the output's vertical
blanking. An address beyond that pointer ends a frame whose lines were
written after that instant, as in a frame of one active line, and it is
kept for the next vertical blanking. Before the first output frame
start the read address follows every frame end address, so the buffer keeps
only the frame being written.

The read pointer that the write side sees is a separate Gray register that
follows the read address one code per ``pclk``. After a discard of n words
the writer therefore gains the space over n ``pclk`` cycles, while at the
stream's rate a word arrives every four ``pclk`` cycles on average, and it
never sees more words in the buffer than before the discard.

Pixel output
~~~~~~~~~~~~

``pixel_output`` runs on ``pclk``. It reads one 192-bit word every four
clocks, registers the read data, selects two pixels per clock into the
48-bit output register, and regenerates DE, HSYNC and VSYNC from the
attributes. The generator takes the attributes at each output frame start
and holds them for that frame. The frame lock's wait uses the latest Htotal,
the same as the frame that it starts. While the generator is stopped it
follows the latest attributes, so the syncs show the latest polarity. Its
vertical blanking starts one line after the input's, so each output line is
read while the next input line is written. A delivered count of pixel pairs
advances by one every ``pclk``, blanking included, and is sent to the
tracker in Gray code.

M/N tracker
~~~~~~~~~~~

Once per MSA a sequential divider in ``mn_tracker`` computes the quotient q
and remainder r of 4 · Mvid / Nvid. On every aligned cycle a fractional
accumulator adds r, and if the sum reaches Nvid it subtracts Nvid and the
predicted count advances by q + 1, else by q. This add, compare and subtract
is the only single-cycle loop of the block. The predicted count of pixel
times and twice the synchronized delivered count of pixel pairs run on
continuously, and their difference at each output frame start is kept as a
reference. The error is the change of the difference since then, which is
the drift of the output against the input since the frame lock last placed
the output, and so the line buffer's departure from its planned fill. A
positive error is a ``pclk`` that runs slow and fills the buffer. Because
the reference is taken from the difference itself, both counts enter it with
the same lag, and the error starts every frame at zero.

Every 1,024 ``lclk`` cycles a PI loop filter turns the error into
``pll_freq`` = ``PLL_BASE`` + Kp · e + I, where e is the error saturated to
16 bits and I the integral of Ki · e (Tracker loop). ``PLL_BASE`` is the
seed. The controller writes it for the expected rate, as an exact word with
no rounding in the block, and it is added at every update, so a later write
moves the word at the next update. The integral starts at zero. The filter
forms its three 28-bit sums in four 7-bit digits each on one shared adder,
low digit first, over 16 cycles, so no carry chain in the filter is longer
than 7 bits. The two 24-bit subtractions that form the error take their
12-bit halves in two cycles each (``split_subtract``).

Tracking starts at the first output frame start at which the link is
aligned and a ratio is in use, and the update period and the reference start
there. The states of the word are given in the document Ports and
Registers, section PLL frequency word:

* While alignment is lost the prediction stops but the delivered count runs
  on, so the error is invalid. The filter holds the word and the integral
  and sends no update. After realignment the reference is taken again at
  the next output frame start, and the filter resumes from the held word
  1,024 cycles later.
* A new ratio that differs from the one in use by more than 1/256 (0.39%)
  is a new video rate, such as a change of refresh rate. Mvid is compared
  under the same Nvid, and any change of Nvid counts as such a step. The
  word is loaded with ``PLL_BASE`` at once, the integral is cleared, and
  tracking starts again at the next output frame start with a new
  reference. The controller writes ``PLL_BASE`` for the new rate, before
  the step or on its ``msa_update`` interrupt. A smaller change only
  replaces the ratio, which costs the prediction less than one pixel time.
* ``link_rst_n`` and ``pix_rst_n`` each reset the whole tracker with the
  delivered count (document Ports and Registers, section Reset effects), so a
  reset never leaves one count running against a cleared other. After it
  the word is 9,625,000 until tracking starts. ``apb_presetn`` returns
  ``PLL_BASE`` and ``LOOP_SHIFT`` to their reset values and leaves the
  tracker running.
* Both gain shifts are taken with the error sample, so a ``LOOP_SHIFT``
  write takes effect at an update boundary with the integral kept.

The tracker must pull ``pclk`` in from a start offset of up to ±1.0% from
the M/N rate without a line-buffer overflow or underflow, and lock within
t_lock = 2.0 ms. Time is counted from the first filter update after
tracking starts (or resumes). The window ending at time t is the 40 update
periods (0.51 ms) before t, and the mean of ``pclk`` over every window that
ends at or after t_lock must be within 75 ppm of the M/N rate, which is the
predicted count over the same window, for frames of 40 to 200 lines, and
within 55 ppm for frames of 200 lines. With the lanes' down-spread the M/N
rate is the mean over whole periods of the spread, and the bound is 65 ppm. The loop is derived under Tracker
loop, the offset under Pull-in range, and the line buffer is checked
against the pull-in under Line buffer against the tracker's pull-in.

Registers
~~~~~~~~~

``apb_regs`` holds the control and status registers, the interrupt status
and enables, and the packet window, all on ``aclk``. Settings reach the
other domains, and status and counters reach ``aclk``, through continuous
request and acknowledge transfers of held snapshots, so no count is lost and
an APB access never waits on another clock. The interrupt is formed on
``aclk`` and synchronized to ``lclk`` for the ``irq`` port.

Units and sizes
~~~~~~~~~~~~~~~

=====================================  =========  ==============  ================
unit                                   instances  clocks          cells (estimate)
=====================================  =========  ==============  ================
``rx_lane`` with buffer and counters   4          rclkk, lclk     4 × 2,700
``lane_deskew``                        1          lclk            3,800
``stream_parser``                      1          lclk            6,000
``packet_store``                       1          lclk, aclk      2,300
``pixel_gearbox``                      1          lclk            3,500
``line_buffer``                        1          lclk, pclk      500
``pixel_output``                       1          pclk            2,500
``mn_tracker``                         1          lclk            1,500
``apb_regs``                           1          aclk            2,500
``clock_reset`` and test               1          all             300
repair, clock tree and hold buffers                               4,500
total                                                             38,200
=====================================  =========  ==============  ================

The planned size is about 36,000 placed cells, and it moves mainly with
``ELASTIC_DEPTH`` through the entries, clock gates and read mux of the four
lanes. Every kit cell and macro is reached through a wrapper:
``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``clock_mux``,
``sync_bit``, ``sync_reset``, ``sync_gray`` and ``cdc_handshake``.

Clocks and modes
----------------

======================  ===========  ==========================  ===================================================
clock                   period (ns)  source                      drives
======================  ===========  ==========================  ===================================================
``rclk0`` to ``rclk3``  14.814       PHY, 67.5 MHz, down-spread  write side of lane k
``lclk``                12.5         system PLL, 80 MHz          lane read sides, deskew, parser, gearbox,
                                                                 line-buffer write, tracker, packet write, ``irq``
``aclk``                20.0         controller, 50 MHz          registers, packet-memory read
``pclk``                12.987       video PLL, 10 to 77 MHz     line-buffer read, timing generator, pixel output
``test_clk``            40.0         tester, 25 MHz              every register in scan shift
======================  ===========  ==========================  ===================================================

All clocks are mutually asynchronous. The four lane clocks derive from one
transmitter reference, so their average rates are equal and only their
phases wander. Down-spread only lengthens the lane period, so 14.814 ns is
the shortest one.

The block has two modes. In ``func`` both ``test_mode`` and ``test_se`` are
0. In ``shift`` both are 1, and a ``clock_mux`` at the root of each of the
seven domains selects ``test_clk``, so every register shifts at 25 MHz
through eight chains.

Resets
------

Each domain has its own active-low reset port: ``rx0_rst_n`` to
``rx3_rst_n``, ``link_rst_n``, ``apb_presetn`` and ``pix_rst_n``. A reset is
asserted asynchronously and released through a two-stage synchronizer in its
own domain. A structure that spans two domains (an elastic buffer, the
line-buffer pointers, the delivered count, the packet mailbox, every
handshake) is reset as a unit: either domain's reset clears both sides, and
it enters the far side through that side's own synchronizer, so that it is
asserted and released on the far side's clock and never strikes logic that
keeps running. The readers of a Gray pointer are reset with its writer.

``clock_reset`` makes one reset net per domain and structure:

.. list-table::
   :header-rows: 1

   * - net
     - clock
     - own
     - foreign
     - used by
   * - ``lane_wr_rst_n[k]``
     - rclkk
     - ``rxk_rst_n``
     - ``link_rst_n``
     - lane write side and lane error counters
   * - ``lane_rd_rst_n[k]``
     - lclk
     - ``link_rst_n``
     - ``rxk_rst_n``
     - lane read side
   * - ``link_core_rst_n``
     - lclk
     - ``link_rst_n``
     -
     - deskew, parser
   * - ``video_l_rst_n``
     - lclk
     - ``link_rst_n``
     - ``pix_rst_n``
     - gearbox, line-buffer write, tracker, lclk side of the lclk and pclk transfers
   * - ``video_p_rst_n``
     - pclk
     - ``pix_rst_n``
     - ``link_rst_n``
     - line-buffer read, pixel output
   * - ``pkt_l_rst_n``
     - lclk
     - ``link_rst_n``
     - ``apb_presetn``
     - packet store write, lclk side of the lclk and aclk transfers, ``irq`` synchronizer
   * - ``pkt_a_rst_n``
     - aclk
     - ``apb_presetn``
     - ``link_rst_n``
     - packet store read, aclk side of the lclk and aclk transfers, packet read pointer
   * - ``apb_rst_n``
     - aclk
     - ``apb_presetn``
     -
     - registers and settings
   * - ``lane_hs_r_rst_n[k]``
     - rclkk
     - ``rxk_rst_n``
     - ``link_rst_n``, ``apb_presetn``
     - rclk side of the lane k and aclk transfers
   * - ``lane_hs_a_rst_n[k]``
     - aclk
     - ``apb_presetn``
     - ``rxk_rst_n``, ``link_rst_n``
     - aclk side of the lane k and aclk transfers
   * - ``pix_hs_p_rst_n``
     - pclk
     - ``pix_rst_n``
     - ``link_rst_n``, ``apb_presetn``
     - pclk side of the pclk and aclk transfers
   * - ``pix_hs_a_rst_n``
     - aclk
     - ``apb_presetn``
     - ``pix_rst_n``, ``link_rst_n``
     - aclk side of the pclk and aclk transfers

In ``sync_reset`` each foreign bit passes its own two-flop synchronizer, and
the own reset and the synchronized foreign bits clear a two-flop chain
asynchronously and release it synchronously. In test mode the output is the
own reset port directly, so that resets come from their pins during scan.

The register that drives a Gray bus has no asynchronous reset. It holds its
value while its domain is in reset and is cleared synchronously once the
reader's reset, synchronized back into the writer's clock, is seen asserted.
It counts again only after its own reset is released. The sequence is
therefore always: both resets assert, the reader enters reset, the writer
sees that and clears its Gray register, and both release. A reader never
sees a Gray pointer jump from a live value to zero.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The longest sequence that a reset must complete is the Gray clear across a
lane crossing. The cases below are counted with three cycles for each
two-stage synchronizer, two stages and up to one cycle of phase, and with
the lane clock at 0.5% down-spread (14.89 ns).

=====================================================  =============================  =========
step                                                   cycles                         time (ns)
=====================================================  =============================  =========
foreign reset reaches the reader (lclk)                5 lclk                         62.5
reader's reset seen by the writer (rclk)               3 rclk                         44.7
Gray register cleared                                  1 rclk                         14.9
every handshake with its slow side in reset (aclk)     3 aclk, after the above        60.0
total                                                                                 182
=====================================================  =============================  =========

A foreign reset takes three cycles through its synchronizer and two more
through the release chain of ``sync_reset`` before it reaches the reader.

Every reset port must be held low for at least 1.0 µs, which is 50
``aclk``, 67 ``rclk``, 80 ``lclk`` and 10 to 77 ``pclk`` cycles, about five
times the longest sequence above. At the lowest ``pclk`` of 10 MHz the
longest sequence is on the pixel side instead: a foreign reset takes 5
``pclk`` cycles to put the ``pclk`` side of a status transfer into reset, and
the ``aclk`` side then needs 3 cycles (0.56 µs in all), which 1.0 µs still
covers. The clocks of every domain that a reset reaches must run
throughout it, because the release and the Gray clear are synchronous.

Crossings
---------

=========================================  ===========  ==============  =============================================
crossing                                   from         to              scheme
=========================================  ===========  ==============  =============================================
elastic-buffer write pointer (4 buses)     rclkk        lclk            Gray, synchronizer beside the writer
line-buffer write pointer                  lclk         pclk            Gray
line-buffer read pointer                   pclk         lclk            Gray
delivered pixel-pair count                 pclk         lclk            Gray, 24 bits, one step per pclk
elastic-buffer data                        rclkk        lclk            qualified by the write pointer
line-buffer data                           lclk         pclk            through the SRAM, qualified by the pointers
attributes to the timing generator         lclk         pclk            request and acknowledge
line-buffer frame end address              lclk         pclk            request and acknowledge
start of vertical blanking                 lclk         pclk            toggle synchronizer
output frame start                         pclk         lclk            toggle synchronizer
interrupt                                  aclk         lclk            two-stage synchronizer
settings                                   aclk         rclkk, lclk     request and acknowledge
counters and status                        all          aclk            held snapshot, request and acknowledge
packet read pointer                        aclk         lclk            request and acknowledge
packet memory data                         lclk         aclk            through the SRAM, qualified by the pointers
resets                                     ports        every domain    reset synchronizers
=========================================  ===========  ==============  =============================================

The seven Gray buses are the four elastic-buffer write pointers, the two
line-buffer pointers and the delivered count. Each is limited to 10 ns of
datapath delay and 1.5 ns of bit spread at its first synchronizer stage, at
both corners. The first stage sits beside the Gray register that drives it,
so no Gray bus crosses the strip, and only synchronized values travel from
the lanes to the deskew. Every Gray source register carries an assertion
that at most one bit changes per edge.

A synchronizer samples a valid code only if the changed bit of each code
reaches it before the changed bit of the next code. Successive codes leave
the source one source period apart, so the spread of bit arrivals must stay
below the shortest source period, 12.5 ns (the line-buffer write pointer on
``lclk``), less the setup and hold window of the first stage. The 1.5 ns
limit keeps about 10 ns of that, so a hold buffer or a detour on one bit
cannot break the code. The 10 ns limit on the datapath keeps each code
within one destination period of its source edge (12.5 ns at the least),
which is the lag that Elastic depth and Line buffer sizing count. Run f1
measured at most 1.005 ns of delay and 0.414 ns of spread.

A ``cdc_handshake`` captures its source value in a hold register, toggles a
request, and the destination loads its copy and toggles the acknowledge
back, after which the next transfer starts at once. The destination copy is
therefore never a mix of two source values, and after either side leaves
reset the transfers restart by themselves.

Memories
--------

============================  =====================================  =====  ===================  ==================
use                           macro                                  count  port 0 (write)       port 1 (read)
============================  =====================================  =====  ===================  ==================
line buffer, 512 × 192 bits   sky130_sram_2kbyte_1rw1r_32x512_8      6      lclk, gearbox        pclk, pixel output
                              (683.1 × 416.5 µm)
packet memory, 256 × 32 bits  sky130_sram_1kbyte_1rw1r_32x256_8      1      lclk, packet store   aclk, APB window
                              (479.8 × 397.5 µm)
============================  =====================================  =====  ===================  ==================

Port 0 of every macro only writes, with the write mask at 4'hF. The kit's
SRAM views are typical only and drive read data after the falling edge of
the read clock, so every slow-corner figure on an SRAM path is an estimate.
The views also limit the slew on address and write-mask pins to 0.04 ns,
which no kit cell meets at the slow corner. The flow reads a run-time copy of
the views without that limit, the SDC sets 0.1 ns on those pins, a buffer is
placed beside each, and the pins are listed as macro pin exceptions in the
sign-off configuration with that reason.

Line buffer sizing
~~~~~~~~~~~~~~~~~~

A 192-bit word holds eight 24-bit pixels, so a 1,920-pixel line is 240
words. The writer leads the reader by one line, which means that the FIFO
holds at most the line being read and the line being written, 480 words.
Two lines round up to the macro's 512 words and leave 32 spare words. The
spare words cover about two words of write pointer lag (three ``lclk``
cycles at the gearbox's peak rate of two words in three cycles), one word of
read pointer lag, the word fetched ahead of DE, and the drift of ``pclk``
against the link within a frame. The drift budget is therefore about 28
words, or 224 pixel times, which over a 1920x1200 frame of 2,568,800
pixel times is about 87 ppm of ``pclk`` error. The tracker must hold ``pclk`` well inside that.

Line buffer against the tracker's pull-in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker's error is the drift of the output against the input since the
last output frame start, and eight pixel times are one word. The frame lock
places the output one line behind the input, so at the start of an output
line the line about to be read is in the buffer. How much of the next line
is already written then depends on how the source spreads a line's pixels
over the line time. The sizing takes the worst case, a source that has sent
the whole next line, so the planned fill lies between a line (240 words)
and two lines (480 words), and neither side relies on the spread.

=================================  ======================  =====================
side                               planned fill, words     margin
=================================  ======================  =====================
overflow, ``pclk`` slow, e > 0     480 at most             28 words, 224 pixel times
underflow, ``pclk`` fast, e < 0    240 at the least        about 236 words
=================================  ======================  =====================

On the overflow side the writer sees the read pointer through its Gray
synchronizer, up to one word late, and the pointers of the 512-word FIFO
leave 32 words above 480. Of those, two words of write pointer lag, one of
read pointer lag and the word fetched ahead of DE are taken (Line buffer
sizing), which leaves 28 words. On the underflow side the reader meets the
writer only after a line less the same four words. The overflow side sets
the limit.

Tracking starts at the first output frame start, and the output reads its
first active line one vertical blanking later (35 lines, 0.47 ms, in the
sizing case). The pull-in is not over by then, so the buffer must hold
while the output reads, and the derivation does not count on the blanking.

Under Tracker loop, a start offset of 1.0% gives an error peak of 138 pixel
times (17 words) on the overflow side, against 224 pixel times, a margin of
1.6 times, and 0.5% gives 69 pixel times. The peak comes 0.2 ms after
tracking starts, well inside a sizing-case frame of 16.7 ms, and an output
frame start that comes sooner only restarts the error from zero. Once the
loop is locked the error stays within a few pixel times, so the drift budget
of about 87 ppm per frame is no longer the limit on the ``pclk`` error.

Above the specified offset the peak reaches 224 pixel times at about ±1.6%
(266 and 276 at ±2%), and with three updates of PLL delay at about ±1.4%.
A word that arrives while the buffer is full is then dropped and counted in
``VIDEO_ERRORS``, a word read from an empty buffer is counted as an
underflow, and either raises ``line_buffer_error`` (document Ports and
Registers, section Line buffer faults). The loop keeps running, the words
left are discarded in the output's vertical blanking and the next frame
start places the output again, so the pixels are bit-exact again from the
first frame after the pull-in.

Packet staging
~~~~~~~~~~~~~~

A packet word is one symbol time across the four lanes, so the parser
delivers up to four words per aligned cycle, while the FIFO drains one entry
per ``lclk`` cycle into the packet memory. A packet of n words occupies n + 2
symbol times (SS, the words, SE) and n + 1 FIFO entries, because the record
end that becomes the descriptor write takes an entry of its own. For two
packets of nine words each sent back to back from SS at symbol time 0, the
entries arrive over six aligned cycles in groups of 3, 4, 3, 4, 4 and 2.
With one entry drained in every cycle after the first, the FIFO holds 3, 6,
8, 11, 14 and 15 entries, so the peak is 15 of 16. The other three starting
symbol times also peak at 15. A third packet at once would add three entries
per aligned cycle and overflow in the next cycle.

After such a burst the FIFO holds 15 entries, which take 15 ``lclk`` cycles
to write. An aligned cycle never takes less than one ``lclk`` cycle, so 64
symbol times (16 aligned cycles) without secondary data empty the FIFO with
one cycle to spare. A single packet of 16 words peaks at 13 entries. The
accepted burst is therefore one packet of up to 16 words, or two packets of
up to nine words each back to back, followed by at least 64 symbol times
without secondary data.

The ring of 256 words holds at least 15 records of the longest kind (one
descriptor and 16 words).

Elastic depth and skew tolerance
--------------------------------

An entry holds four symbols, so each entry of ``ELASTIC_DEPTH`` gives four
symbols of skew tolerance. In steady state the read side runs faster than
the writer and the buffer sits nearly empty. The occupancy seen by the write
side is the pointer lag, up to three ``lclk`` cycles (37.5 ns, two and a
half lane words) rounded up to three entries, plus one entry for the
rotation that needs the next word, plus one entry for the last cycle of the
hold and for the cycles that the aligned reading skips while the lane clock
phases wander. While the deskew holds an early lane, that lane's buffer
gains one entry per four symbols of skew. The skew that the buffer absorbs
without overflow is therefore 4 × (``ELASTIC_DEPTH`` − 5) symbols. The three-entry buffers at the deskew input are kept for the
synchronizer phases and are not counted.

The three entries of pointer lag hold while the lag stays within three lane
words (44.4 ns), that is while the Gray bus adds at most 6.9 ns of wire to
the 37.5 ns above. At the 10 ns bound of the Gray bus the lag would take
four entries, and depth 8 would still absorb the eight symbols of the
workload.

The deskew's two windows follow the depth. The skip window is
(``ELASTIC_DEPTH`` − 4) × 6 / 5 + 6 ``lclk`` cycles, with the division
rounded down. Four symbols at the slowest lane clock take 1.19 cycles, so
the window covers the tolerated skew with about five cycles to spare for the
BS slot in the lane word, the lane clock phases and the synchronizers. The
hold window is eight cycles longer. A held lane overflows within about
``ELASTIC_DEPTH`` + 4 lane words, at least three cycles before the hold
window expires, so a skew well beyond the tolerance ends in an overflow,
which is counted and restarts the search.

==============  ================  ===========  ===========
ELASTIC_DEPTH   skew tolerance    skip window  hold window
==============  ================  ===========  ===========
8               12 symbols        10 cycles    18 cycles
16              44 symbols        20 cycles    28 cycles
24              76 symbols        30 cycles    38 cycles
==============  ================  ===========  ===========

Every accepted depth covers the eight symbols of lane-to-lane skew that the
sustained workload applies.

The skip window sets the minimum line length given under Line structure in
Ports and Registers. The skip ends only in a gap of a whole window between
the BS of one line on the latest lane and the BS of the next line on the
earliest lane. The line must therefore hold the tolerated skew, 3.375
symbols per cycle of the window and about eight symbol times for the lane
word and the phases, which comes to 54, 120 and 186 symbol times at depths
8, 16 and 24. The rule leaves about 24 symbol times of margin. In a shorter
line with the full skew the skip does not end, and the lanes are not
aligned. The hold window, at most 129 symbol times, is shorter than any line
within the rule, so a lane that loses its BS during the search is never
paired with the BS of the next line.

Throughput
----------

The sizing case is 1920x1200 at 60 Hz with CVT reduced blanking, 2,080 ×
1,235 pixel times per frame. At a 154 MHz pixel rate that is 59.95 frames
per second, and with two pixels per clock ``pclk`` is 77 MHz, the upper end
of its range.

Each lane carries 270 M symbols/s (2.7 Gb/s over 10 bits per symbol), which
the PHY delivers as four symbols per 67.5 MHz lane clock. The block takes 16
symbols per lane clock over the four lanes, 1,080 M symbols/s. The pixel
stream needs 154 M × 3 = 462 M bytes/s, 43% of the link, and the rest is
fill and blanking.

On ``lclk`` the deskew produces one 16-symbol vector per lane word. At 67.5
MHz against 80 MHz, 84.4% of ``lclk`` cycles carry a vector, 84.0% at full
down-spread, so about one cycle in six is empty and the read side has 18%
headroom. An aligned vector carries at most 16 pixel bytes, two thirds of a
line-buffer word, so the gearbox writes at most two words in three cycles.

On the pixel side a word of eight pixels lasts four ``pclk`` cycles, and the
SRAM read port is used one cycle in four while DE is high. The output rate
is two pixels per ``pclk`` during DE, 154 M pixels/s.

=====================================  ======================  =================
measure                                needed                  provided
=====================================  ======================  =================
symbols per lane clock, four lanes     16                      16
lane words per second, read side       67.5 M                  80 M (lclk)
pixels per pclk with DE high           2                       2
line-buffer write words per lclk       0.66 peak               1
=====================================  ======================  =================

M/N tracker arithmetic
----------------------

Mvid / Nvid is the ratio of the pixel rate to the link symbol rate. Each
aligned cycle is four symbol times, so it stands for 4 · Mvid / Nvid pixel
times. For the sizing case with Nvid = 32,768, Mvid = 18,690 (154 / 270 ×
32,768, rounded) and 4 · Mvid = 74,760, so q = 2 and r = 9,224. The
accumulator then advances the prediction by three in 9,224 of every 32,768
cycles and by two otherwise, 2.2815 pixel times per aligned cycle, which at
67.5 M aligned cycles per second is 154.0 M pixel times per second.

Mvid and Nvid are 24 bits, the remainder is below Nvid, so the accumulator
sum needs 25 bits. The compare runs as the accumulator minus (Nvid − r)
beside the add, so that the loop is one 24-bit add and one 25-bit compare in
parallel, well within the ``lclk`` logic budget below. An MSA with Nvid = 0
updates the attribute registers but leaves the ratio in use and the
accumulator as they are. A new ratio restarts the accumulator at zero and
keeps the step of the aligned cycle in which it arrives, so each MSA costs
the prediction less than one pixel time.

The delivered count is in pixel pairs, so the error is the change of the
prediction less twice the delivered pairs since the frame start. A frame of
the sizing case is 2,568,800 pixel times or 1,284,400 pairs. The 24-bit pair
count wraps after 13 frames, and every difference is taken modulo 2^24.

``pll_freq`` has an LSB of 8 Hz of ``pclk``, so 77 MHz is 9,625,000 and the
24-bit word reaches 134.2 MHz. An error of one LSB adds 16 pixel times per
second to the error, which over one filter period of 1,024 ``lclk`` cycles
(12.8 µs) is 2.05 × 10^-4 pixel times. Over one sizing-case frame an error of
one pixel time stands for about 30 Hz (0.4 ppm) of ``pclk`` error.

Tracker loop
------------

The loop is sampled once per filter update, T = 1,024 ``lclk`` cycles
(12.8 µs), with time counted from the first update after tracking starts.
A word u LSB away from the word that matches the M/N rate changes the error
by Kv · u per update, with Kv = 16 · T = 2.048 × 10^-4 pixel times per LSB,
as derived above. The filter takes the error e saturated to 16 bits and
applies the gains Kp = 2^``loop_shift_p`` and Ki = 2^``loop_shift_i``:

    I(n) = I(n − 1) + Ki · e(n)

    ``pll_freq``(n) = ``PLL_BASE`` + Kp · e(n) + I(n)

The error then follows e(n + 1) = e(n) − Kv · u(n), where u is the word's
distance from the matching word, and with a = Kv · Kp and b = Kv · Ki the
closed loop has the characteristic polynomial

    z² − (2 − a − b) · z + (1 − a)

It is stable for 0 < a < 2, b > 0 and 2a + b < 4, so Kp must stay below
9,766. Shifts above 12 act as 12, and every pair of shifts from 0 to 12 is
stable (a and b at most 0.84). Each gained term saturates at 26 bits, the
integral at 25 bits (more than the word's range, and it has no other
anti-windup), and ``pll_freq`` clamps to 0 and FFFFFFh instead of wrapping.
The reset gains are ``loop_shift_p`` 9 and ``loop_shift_i`` 4, so Kp = 512,
Ki = 16, a = 0.105 and b = 0.00328.

==============================================  ===========================
measure                                         reset gains
==============================================  ===========================
natural frequency √b / T                        4,470 rad/s (712 Hz)
damping a / (2√b)                               0.92
crossover of the open loop                      1.4 kHz
phase margin                                    71°
gain margin, 4 / (2a + b)                       18.8 (25.5 dB)
phase and gain margin with one update of delay  65°, 19 dB
==============================================  ===========================

Each update of delay in the video PLL costs about 6° of phase margin. The
video PLL must settle on a new word within three updates (38 µs), where the
phase margin is still above 50°. The testbench's PLL settles at once, and
the delay is checked in the reference model only.

Pull-in range
~~~~~~~~~~~~~

``PLL_BASE`` is written for the nominal rate, and the start offset is the
sum of the errors that it does not know:

======================================================  ===========
source                                                  offset
======================================================  ===========
link down-spread, at the low end of its 0.5%            0.50%
transmitter and video PLL references, 100 ppm each      0.02%
video PLL output against its word (assumed)             0.25%
``PLL_BASE`` rounding, one LSB of 8 Hz                  below 0.01%
total                                                   0.77%
======================================================  ===========

The requirement of ±1.0% covers that with 0.23% to spare, and also covers
the testbench case of lane clocks 0.5% slow against a nominal ``PLL_BASE``
(0.5025%).

Pull-in
~~~~~~~

A start offset δ raises the error by δ · 154 M pixel times per second,
19.7 pixel times per update at 1.0%. Proportional action alone would hold
the error where Kv · Kp · e meets that slope, at 188 pixel times, and the
integral takes it back to zero. The reference model's pull-in command runs
the filter with its saturations and the rounding of the delivered count
against a PLL whose output is (1 + δ) times the word, in sizing-case frames
(``python3 model/edp_rx_model.py pull-in 0.5 -0.5 1 -1 2 -2``, and with
``--delay 3``, model of the commit that adds this table). t_lock is the
time after which every 40-update window ends within 50 ppm, as defined
under M/N tracker.

==========  ==========  =======  ====================  =========  ================
δ           error peak  at       error within ±8       t_lock     t_lock, PLL
                                 pixel times after                delay 3 updates
==========  ==========  =======  ====================  =========  ================
+0.5%       −66         0.20 ms  0.92 ms               1.59 ms
−0.5%       +69         0.20 ms  1.00 ms               1.59 ms
+1.0%       −133        0.20 ms  1.09 ms               1.73 ms    1.69 ms (−160)
−1.0%       +138        0.22 ms  1.14 ms               1.74 ms    1.69 ms (+164)
+2.0%       −266        0.20 ms  1.24 ms               1.87 ms
−2.0%       +276        0.22 ms  1.28 ms               1.87 ms
==========  ==========  =======  ====================  =========  ================

The error peaks are in pixel times, and a positive error is a ``pclk`` that
runs slow. t_lock of 2.0 ms is met at ±1.0% with 0.26 ms to spare, and with
0.31 ms under three updates of PLL delay, whose peaks are given in
brackets. The ±2% rows are beyond the requirement and overflow the line
buffer (Line buffer against the tracker's pull-in).

In the reference model the error stays within 0 to 2 pixel times once
locked, because the delivered count moves in pairs, and ``pll_freq`` steps
by 2 · Kp = 1,024 LSB (8.2 kHz) among a few values within 110 ppm of the
lock word. The model leaves out the uneven arrival of aligned words and the
sampling of the delivered count, which in the RTL add about two pixel times
of jitter to the error. The table gives the RTL figures from top-level
simulation with 1,920 of 2,080 pixels per line, ``PLL_BASE`` written for
the nominal rate, the reset gains and ``pclk`` edges placed from the exact
word. The 77 MHz rows ran 6 ms at each start offset of ±0.1% to ±1.0% in
steps of 0.1%. The 75 MHz rows (Mvid / Nvid 18204 / 32768) ran 18 start
offsets from −1.0% to +1.0%, and in the last row the video starts after
alignment. The window figure is the largest deviation of a window that
ends at or after t_lock, and the word figure is the largest distance of one
word from the lock word, the word at which ``pclk`` equals the M/N rate. No
run overflowed or underflowed the line buffer.

===================================  ======  ===========  =========  ============  ===============
case                                 pclk    offsets      PLL        window (ppm)  word (ppm, LSB)
===================================  ======  ===========  =========  ============  ===============
40-line frames                       77 MHz  ±0.1 to ±1%  at once    42.1          191, 1,840
40-line frames                       77 MHz  ±0.1 to ±1%  3 updates  48.5          238, 2,290
200-line frames                      77 MHz  ±0.1 to ±1%  at once    44.8          221, 2,120
200-line frames                      77 MHz  ±0.1 to ±1%  3 updates  50.9          230, 2,210
40-line frames, 0.5% down-spread     77 MHz  ±0.1 to ±1%  at once    63.3          329, 3,170
40-line frames                       75 MHz  −1 to +1%    at once    60.9          n/r
40-line frames, video after align    75 MHz  −1 to +1%    at once    73.6          n/r
===================================  ======  ===========  =========  ============  ===============

At 75 MHz two of the 18 offsets of 40-line frames (−1.0% and −0.971%) give
windows above 55 ppm, and the others 21 to 54 ppm. With 200-line frames,
and with the PLL three updates late, every window at 75 MHz stays within
40 ppm and every word within 1,740 LSB of the lock word. n/r: not recorded.

With the down-spread the window figure is taken against the mean M/N rate
over whole periods of the spread. Against the M/N rate of each window it is
up to 100.8 ppm, because that rate moves by about 40 ppm with the phase of
the spread at the window's ends. A word step is 8.2 kHz whatever the rate,
so at lower ``pclk`` the words' distance grows in ppm. At 10 MHz the
reference model gives single words up to about 840 ppm from the lock word
and window figures of 38 to 46 ppm, and no RTL run was made at that rate. The
testbench takes every word from t_lock on within 150 ppm in its own case. Smaller gains
can be written after the pull-in to reduce that step, at the cost of the
pull-in range. Lowering ``loop_shift_p`` alone lowers the damping (0.46 at
8 and 4, 0.23 at 7 and 4), so ``loop_shift_i`` is lowered by two for each
step of ``loop_shift_p``, which keeps it at 0.92 (8 and 2: natural
frequency 356 Hz, 73° of phase margin).

The reference is taken again at every output frame start, because the
frame lock places the output again at that instant. The error counted from
there is the line buffer's drift, and an error that ran across frames would
include drift that the frame lock has already removed. The testbench's
frames of 40 lines restart the error every 0.54 ms, which moves the window
mean by up to 46 ppm in lock against 2 ppm in sizing-case frames
(``pull-in -1 --frame-lines 40``).

Timing budgets
--------------

lclk logic
~~~~~~~~~~

========================================================  ===========
item at the slow corner (ss, 1.60 V, 100 C)                ns
========================================================  ===========
period                                                    12.50
setup uncertainty                                         −0.35
clock skew                                                −0.80
clock-to-output of a scan flip-flop                       −0.60
setup including the scan mux                              −0.50
5% OCV on launch and capture clock paths (3.5 ns)         −0.35
5% OCV on the data path                                   −0.50
logic and wire                                            9.40
========================================================  ===========

The 9.4 ns hold about seven full-adder or mux4 levels with wire, about 1.3
ns per level. The same items give about 11.9 ns on ``rclk`` (14.814 ns, 0.4
ns uncertainty, 0.5 ns skew, 3.0 ns trees) and about 9.9 ns on ``pclk``.
The flip-flop and setup figures are estimates from the kit's slow-corner
views and are confirmed by the first placed timing.

BS latency
~~~~~~~~~~

A BS on the latest lane must reach the aligned vector within 12 ``lclk``
cycles of its capture in the lane input register.

===========================================================  ==============
step                                                         cycles
===========================================================  ==============
decode and descramble into the entry                         1 rclk
Gray pointer through the two-stage synchronizer              up to 3 lclk
read register                                                1 lclk
transport register                                           1 lclk
deskew input buffer                                          1 lclk
align and rotate                                             1 lclk
next word when the rotation needs it                         1 rclk
total                                                        2 rclk + 7 lclk
===========================================================  ==============

At full down-spread a lane clock is 14.89 ns, 1.19 ``lclk`` cycles, so the
total is 9.4 ``lclk`` cycles against 12, a margin of 2.6 cycles (32 ns).
The latest lane sets the alignment and is never held.

The bound follows the word W that holds the BS on the latest lane, captured
at rclk edge E0, and the word W + 1 after it, because the aligned vector is
always taken from the held word of each lane together with the head word
that follows it. Every step below is one register.

================================================================  ===============
step                                                              time after E0
================================================================  ===============
W written into its entry with the Gray pointer                    1 rclk
W + 1 captured and written one rclk later                         2 rclk
first synchronizer stage takes the pointer at the next lclk edge  2 rclk + 1 lclk
first stage resolves to the old value, so the edge after it       2 rclk + 2 lclk
second stage (``wr_gray_synced``), so ``pop`` is high             2 rclk + 3 lclk
read register ``read_word``                                       2 rclk + 4 lclk
transport register ``lane_word`` with ``lane_valid``              2 rclk + 5 lclk
deskew input slot, so the lane's buffer is not empty              2 rclk + 6 lclk
``aligned_data`` with the BS at symbol time 0                     2 rclk + 7 lclk
================================================================  ===============

Decode and descramble are combinational, so a word is in its entry one
rclk after its capture. The slot is taken in the cycle after it is written,
because every other lane already holds its word. An earlier lane captured
its own W + 1 no later, and it reaches its slot through the same steps. Its
pops are held back only while it owns three words in flight or buffered,
which are words ahead of the one the vector needs, so it never holds the
vector back. The step for a late first stage stands for metastability and
is not seen in simulation, which has none.

With ``rclk`` at 14.89 ns the bound is 29.8 + 87.5 = 117.3 ns, 9.38 ``lclk``
cycles, against the 12 cycles of the specification, a margin of 2.62 cycles
(32.7 ns). The own test samples 202 phases of the lane clocks against
``lclk`` at each depth, and ``make test`` on commit 59c7c82 measured a worst
case of 9.00 cycles at depths 8, 16 and 24. Without the
late first stage the count gives 8.38 cycles, so the sampled worst case
holds one ``lclk`` cycle that the count above does not place. Counted as a
further cycle on top of the bound, it gives 10.38 cycles, which still meets
the specification with 1.62 cycles to spare.

Ports and SRAM paths
~~~~~~~~~~~~~~~~~~~~

Lane data is timed from the clock pin because data and lane clock arrive
together from the PHY. Every other port budget counts from the mean clock
arrival at the port registers, and every output is driven by a register.

=====================================  ===============  ================================
path                                   budget           room after uncertainty
=====================================  ===============  ================================
pixel output to ``pclk``               5.9 ns out       6.7 ns register to pin
PLL word and ``irq`` to ``lclk``       6.2 ns out       6.0 ns register to pin
APB inputs and read data to ``aclk``   9.0 ns in, out   10.6 ns
SRAM read data to the pclk register                     about 5 ns after the falling edge
=====================================  ===============  ================================

The SRAM read is launched on the rising edge, driven after the falling edge
6.5 ns later, and captured on the next rising edge. After uncertainty, setup
and the slow-corner derate of the macro's delay (SRAM corners) about 5 ns
remain for the access and the wire, which is an estimate because the views
are typical only.

Lane inputs carry only 0.8 ns of minimum input delay, while the capture
flip-flop's clock arrives one lane tree insertion after the pin. At the fast
corner the shortfall is the tree's fast-corner insertion less 0.8 ns, which
is why the lane trees are kept shallow and the remainder is repaired by
delay cells at the pins. A kit clock tree is about three times faster at ff
than at ss (run f1: 1.02 to 1.15 ns at ff against 2.96 to 3.38 ns at ss), so
the 3.0 ns lane target gives about 1.0 ns at ff. The shortfall is then
about 0.2 ns plus the flip-flop's hold time and 50 ps of uncertainty, which
delay cells at the 160 lane inputs cover. Run f1 met hold on the
lane inputs with at least 0.52 ns at ff.

SRAM corners
~~~~~~~~~~~~

The kit's SRAM views are typical only (tt, 1.80 V, 25 C), while the block is
timed at ss (1.60 V, 100 C) and ff (1.95 V, −40 C). The SRAM's read data
leaves through output drivers and its inputs are held in latches, so its
missing views are scaled by the corner ratios of kit cells of those kinds:
buf_2 and buf_4 for the drivers, and dfxtp_1 and dlxtp_1 for clock to
output, the latch path, setup and hold. Each arc is read at input slews of
0.05 and 0.2 ns and loads of 5 and 20 fF, the range at the SRAM pins.
``scripts/sram_derates.py`` reads the three Liberty files and prints every
ratio and the derates below.

=====================  =====================  ===================  ===========================
quantity               ss / tt                ff / tt              derate on the SRAMs
=====================  =====================  ===================  ===========================
cell delays            1.50 to 2.04           0.60 to 0.76         2.15 late, 0.57 early
(40 points)
setup (7 points)       1.77 to 2.58                                2.59 late on checks
hold (6 points)                               0.52 to 1.12         none
=====================  =====================  ===================  ===========================

An instance derate replaces the 5% OCV of the other cells, so the delay
derates carry it (2.04 × 1.05 and 0.60 × 0.95, rounded outward). The SDC
puts no OCV on checks, so the setup derate is the largest ratio. Three
constraints within 0.04 ns of zero give no useful ratio and are left out.

The SRAM's hold is negative (−0.056 ns), so at ff it would move toward zero
by up to 0.027 ns (a ratio of 0.51). An early check derate of 0.51 would
express that, but the sign-off command reads any early check derate below 1
as relief, whatever the sign of the check, and fails it. Hold therefore
keeps its typical value, and the hold slack into the SRAMs at ff below
covers the 0.027 ns.

The SDC is read for every corner with the same derates. Each corner is
therefore derated in its own direction, and pessimistically in the other:
setup at ff takes the slow delays and hold at ss the fast ones. A pair for
each corner would need the corner inside the SDC. Sign-off holds one corner
a session and names it in ``SIGNOFF_ROLE``, but the flow's sessions hold all
three corners and ``set_timing_derate`` takes no corner. The pessimism costs
little, as the figures of run f1 below show. Each is the worst slack over
the SRAM pins from ``scripts/boundary_timing.tcl`` on the database and
extracted parasitics of run f1, with the SDC before and after the change.

==================================  ===============  ===============
run f1, SRAM paths                  10% stand-in     derived derates
==================================  ===============  ===============
setup into an SRAM at ss            +0.272 ns        +0.108 ns
setup from SRAM read data at ss     +1.963 ns        +1.424 ns
hold into an SRAM at ss             +0.373 ns        +0.373 ns
hold into an SRAM at ff             +0.144 ns        +0.144 ns
setup from SRAM read data at ff     +4.493 ns        +3.970 ns
==================================  ===============  ===============

The worst setup into an SRAM is ``csb0`` of line-buffer slice 0, and the
worst read is into ``u_line_buffer.rd_data[0]``.

Floorplan
---------

Utilization is the area of standard cells, taps and macros over the core,
as OpenROAD reports it, taken at 45% on the floorplan with the
scan-inserted netlist. About 36,000 cells at about 11 µm² each give 0.40 mm²
of cells. The macros give 1.90 mm²: six line-buffer SRAMs of 0.285 mm² and
the packet memory of 0.191 mm². At 45% the core is 2.30 / 0.45 = 5.1 mm²,
and a strip four times as wide as tall is then 4,520 × 1,130 µm. The outline
is fixed from the first measured cell area and frozen with the RTL.

Taps are placed after the core is sized and take a fixed share of the free
rows, one 0.46 µm tap in every 28 µm of row (1.64%), so the core is sized as
(cells + macros × (1 − 0.0164)) / (0.45 − 0.0164). At RTL freeze the
scan-inserted netlist holds 448,053 µm² of cells and the macros 1,897,943
µm², which gives 5,338,950 µm². Rounded to whole rows and sites at 4:1 the
core is 4,621.16 × 1,156.00 µm. A margin of 22 sites (10.12 µm) on the east
and west and four rows (10.88 µm) on the south and north holds the pins, so
the die is 4,641.40 × 1,177.76 µm (5,466,455 µm²).

The data flows from south to north through three bands and the SRAM row.

=====================  ===========  ==========================================================
band                   height (µm)  contents
=====================  ===========  ==========================================================
north                  about 150    read-data registers above each SRAM, pixel output and
                                    timing generator at the centre, tracker
SRAM row               416.5        six line-buffer SRAMs and their channels
south and middle       about 560    lane front ends along the south edge in lane order,
                                    packet memory and registers at the east end, deskew at
                                    the centre, parser and gearbox east and west of it
                                    under the SRAM row
=====================  ===========  ==========================================================

The bands add up to 1,127 µm of the 1,130 µm core height.

The lane front ends sit along the south edge at a pitch of 1 mm, lane 0
near x = 0.4 mm and lane 3 near x = 3.4 mm, each with its pins, storage,
synchronizers and read side. The packet memory (397.5 µm tall) fits the 560
µm below the SRAM row at the east end, east of lane 3, with the APB block
beside it.

The six line-buffer SRAMs take 4,099 µm of the row. They are placed in R0
and MY alternately, so that each channel between two SRAMs carries the side
pins of one port only: the channels between SRAMs 0 and 1, 2 and 3, 4 and 5
carry read pins, and those between 1 and 2, 3 and 4 carry write pins. Write
data faces south and read data north. Read address bits 7 and 8 sit on the
south face and bits 2 to 6 low on the read side, so the ``pclk`` read
address runs down the read channels. Channels are at least 40 µm wide with
soft placement blockages at their mouths, and five of them leave about 110
µm at each end of the row.

Pins are placed by query from the data flow. Each lane's 40 data pins are
centred on its front end with its clock pin among them, ``lclk`` is at the
centre of the south edge, ``pclk`` at the centre of the north edge, and the
APB, interrupt and test pins run along the east edge.

============  =====================================================  ======
edge          pins                                                   count
============  =====================================================  ======
south         four lanes of 40 data, clock and reset; ``lclk``,      170
              ``link_rst_n``
north         ``pix_*``, ``pclk``, ``pix_rst_n``, ``pll_freq``,       77
              ``pll_update``
east          APB, ``aclk``, ``apb_presetn``, ``irq``, test pins     103
============  =====================================================  ======

Signals route on met1 to met4.

Clocking
--------

Each domain has its own tree, rooted at the output of its ``clock_mux``.

===========  =========================================  ==========  ===============
domain       tree                                       skew (ns)   insertion (ns)
===========  =========================================  ==========  ===============
rclkk        local to lane k, rooted at its pin          0.5         3.0
lclk         from the south centre through a planned     0.8         3.5
             trunk across the strip
pclk         along the north band from its centre        0.8         3.5
aclk         east end                                    0.8         3.5
===========  =========================================  ==========  ===============

The targets are measured at the slow corner by the project's own script.
The lane trees are kept shallow because lane inputs have only 0.8 ns of
minimum delay. ``lclk`` reaches all four lane read sides at the south edge,
the deskew, parser and gearbox in the middle band, and the line-buffer write
pins in the SRAM row, which is why it needs a trunk.

Skew is taken in full from every register-to-register budget of its domain.
The 0.8 ns on ``lclk`` is an item of the ``lclk`` logic budget, and the 0.5
ns on the lane clocks leaves the 11.9 ns of logic on ``rclk`` (Timing
budgets). Insertion counts through the 5% OCV on the clock paths,
0.35 ns of the ``lclk`` budget at 3.5 ns. On the lane clocks the insertion
also sets the hold shortfall at the lane inputs (Ports and SRAM paths), which
bounds it at 3.0 ns. Port budgets count from the mean arrival at the port
registers, so insertion takes nothing from them, but the chip must match it.

In ``shift`` the ``test_clk`` branches to the seven muxes are padded so that
every domain's registers see ``test_clk`` within 0.4 ns of each other at the
slow corner. That keeps the port registers within sign-off's window of 2%
of the test period, and it keeps functional crossings from turning into
same-clock hold paths whose repair would pad the Gray bits.

Power grid
----------

The supplies are ``vccd1`` and ``vssd1``. The grid uses met1 rails along
the cell rows, met4 straps, and met5 straps placed on the chip's met5 grid.
The met5 straps cross the SRAMs and land on their met4 rings.

The static IR drop must stay within 3% of 1.8 V, 54 mV per rail, at the
typical corner. The seven SRAMs count at 8 mW each, 56 mW, and the cells are
estimated at 25 mW until the workload run gives their activity, so each rail
carries about 45 mA. At the block's cell density of about 13% outside the
macros the met1 rails and met4 straps drop well under 1 mV between straps.
The drop is set by the met5 straps, which carry current along the 4,520 µm
strip from the chip's grid at both ends. A strap fed from both ends under a
uniform load drops I · R / 8, so with a sheet resistance of about 0.029 Ω
per square and 30 mV allotted to met5 the strap width must be at least 2.1%
of the strap pitch for each rail (for example 3.2 µm at a 150 µm pitch).
The remaining 24 mV cover the vias, the met4 straps to the SRAM rings and
the local current of the SRAMs. The chip's met5 grid gives 3.2 µm straps at
120 µm for each net, 2.7% of the pitch against the 2.1% needed. The sign-off
IR analysis is the check, and run f1 measured 1.71% on ``vccd1`` and 1.41%
on ``vssd1`` with ideal supplies at the met5 pins.

Scan
----

Scan replaces every flip-flop, and the 10,397 flip-flops of the netlist
(9,761 at RTL freeze) are stitched by location into eight chains of 1,299
or 1,300 each, every chain within 10% of the mean. A load takes 1,300
shifts, about 52 µs at 25 MHz.

======  =======================================  ==========
chain   contents, in shift order                 ends on
======  =======================================  ==========
0 to 3  lane k (``rclkk``), then ``lclk``         ``lclk``
4, 5    ``lclk``                                 ``lclk``
6       ``lclk``, then ``aclk``                  ``aclk``
7       ``pclk``, then ``aclk``                  ``aclk``
======  =======================================  ==========

Every ``test_si`` and ``test_so`` pin is on the east edge, and the packet
memory fills the south-east corner, so the nearest flip-flops lie about
0.8 mm from the scan pins. Each chain therefore ends on the east side of
the logic. A lane chain runs west through its lane and comes back east
through ``lclk`` registers, and the other chains loop out and back. The
``lclk`` registers nearest the pins are shared out among the chains that
end on ``lclk``, and the ``aclk`` registers of the register block end
chains 6 and 7, so every chain ends within 1.1 mm of its ``test_so`` pin.
The domain that ends each chain is fixed in the scan stage, because the
functional constraints time each ``test_so`` against that clock with the
budget of its other outputs (6.2 ns on ``lclk``, 9.0 ns on ``aclk``).

A lockup latch (sky130_fd_sc_hd__dlxtn) sits wherever a chain passes from
one clock tree to another, six in all. It is clocked from the launching
tree and is open while that clock is low, so the data reach the next
domain half a test period after the launch, which covers any skew between
the ``test_clk`` branches. No chain ends on the first stage of a
synchronizer. Clock gates pass the clock while ``test_se`` is high, and in
test mode the reset synchronizers are bypassed so that resets come from
their pins.

The kit's scan flip-flops time their D pin whatever ``test_se`` is, so the
shift constraints state that D is not captured while ``test_se`` is high,
each case analysis or disabled arc with its reason, and the functional
inputs are held constant by case analysis.

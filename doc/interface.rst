edp_rx ports and registers
==========================

edp_rx receives four lanes of embedded DisplayPort main link from the PHY,
each as four 10-bit symbols per lane clock, and drives a dual-pixel video
output, a frequency word for the video PLL, an interrupt and an APB slave
port. This document gives everything that is seen at those ports and
registers. The internal structure is described in the block specification.

Ports
-----

The module is ``edp_rx`` with the parameter ``ELASTIC_DEPTH`` (default 16,
any even value from 8 to 24). The ports are listed in the order of the
module header. Every output is driven from a register.

==============================  ===  =====  ========  ===========================================================================
port                            dir  width  clock     function
==============================  ===  =====  ========  ===========================================================================
``rclk0`` .. ``rclk3``          in   1                lane clocks, 67.5 MHz (14.814 ns), up to 0.5% slower
``rx0_rst_n`` .. ``rx3_rst_n``  in   1      async     lane resets, active low
``rx0_data`` .. ``rx3_data``    in   40     rclkk     four 10-bit symbols, symbol 0 in bits 9:0, first on the wire
``lclk``                        in   1                link clock, 80 MHz (12.5 ns)
``link_rst_n``                  in   1      async     link reset, active low
``pclk``                        in   1                pixel clock, 10 to 77 MHz (12.987 ns at most)
``pix_rst_n``                   in   1      async     pixel reset, active low
``pix_data``                    out  48     pclk      two pixels, bits 23:0 the first (even) pixel, 47:24 the second
``pix_de``                      out  1      pclk      data enable
``pix_hsync``                   out  1      pclk      horizontal sync, polarity from the attributes
``pix_vsync``                   out  1      pclk      vertical sync, polarity from the attributes
``pll_freq``                    out  24     lclk      pixel clock frequency word, LSB 8 Hz
``pll_update``                  out  1      lclk      one-cycle pulse with each new ``pll_freq``
``irq``                         out  1      lclk      interrupt, active high level
``aclk``                        in   1                APB clock, 50 MHz (20 ns)
``apb_presetn``                 in   1      async     APB reset, active low
``apb_psel``                    in   1      aclk      select
``apb_penable``                 in   1      aclk      enable
``apb_pwrite``                  in   1      aclk      write
``apb_paddr``                   in   12     aclk      byte address, bits 1:0 ignored
``apb_pwdata``                  in   32     aclk      write data
``apb_prdata``                  out  32     aclk      read data
``apb_pready``                  out  1      aclk      ready
``apb_pslverr``                 out  1      aclk      error response
``test_clk``                    in   1                scan clock, 25 MHz (40 ns)
``test_mode``                   in   1      static    1 selects ``test_clk`` in every domain and bypasses the reset synchronizers
``test_se``                     in   1      test_clk  scan enable
``test_si``                     in   8      test_clk  scan inputs, one per chain
``test_so``                     out  8      test_clk  scan outputs, one per chain
==============================  ===  =====  ========  ===========================================================================

Each pixel in ``pix_data`` is {R[23:16], G[15:8], B[7:0]}. ``test_si`` and
``test_so`` are connected when scan is stitched in layout. In the RTL
``test_si`` is unread and ``test_so`` is 0.

Clocks
------

All clocks are mutually asynchronous. In functional mode ``test_mode`` and
``test_se`` are held at 0. The four lane clocks are expected to have equal
average rates and wandering phases, and each lane's data is launched on the
rising edge of its own lane clock.

Every clock whose domain a reset reaches must run for the whole of that
reset. Table Reset effects lists which domains each reset reaches.

A lane clock that stops outside a reset loses that lane's symbols while it
is stopped, and the deskew realigns by itself once the clock runs again.

Resets
------

Every reset port is active low, asserted asynchronously and released
through a synchronizer in each domain that it reaches. In test mode the
synchronizers are bypassed, and a reset port then reaches only the logic of
its own domain, not the far side of a crossing that it would otherwise
reset. ``link_rst_n`` alone then clears the link side of the status
transfers while their ``aclk`` side stays up, so each link count that it
clears reaches ``aclk`` as a change. In particular the count of taken MSAs
drops to 0 and sets ``msa_update`` if any MSA was taken since the last
reset.

Every reset port must be held low for at least 1.0 µs (50 ``aclk``, 67
``rclk``, 80 ``lclk`` and 10 to 77 ``pclk`` cycles). That length covers every
synchronizer, handshake and Gray pointer clear that a reset must complete,
down to the lowest ``pclk`` of 10 MHz. Any combination of resets may be
asserted together or one after the other, in any phase of any clock.

Reset effects
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - reset
     - cleared
     - kept
   * - ``rxk_rst_n``
     - lane k: decoders (running disparity negative), descrambler (FFFFh), elastic buffer and both its pointers, code, disparity and overflow counters, and the transfers of its status to ``aclk``
     - other lanes, the deskew state (its search restarts when lane k goes down), video path, packets, tracker, every setting
   * - ``link_rst_n``
     - every lane, deskew, parser and MSA registers, packet store and ring (``PKT_READ_PTR`` and ``PKT_WRITE_PTR`` to 0), gearbox, line buffer, pixel output and timing generator, ``PIXEL_STATUS`` counters, tracker, every status transfer, ``irq`` synchronizer
     - every ``aclk`` register except ``PKT_READ_PTR``, including ``IRQ_STATUS`` and ``IRQ_ENABLE``
   * - ``pix_rst_n``
     - gearbox, line buffer, pixel output and timing generator, delivered count, tracker, ``VIDEO_ERRORS``, ``PIXEL_STATUS`` counters
     - lanes, deskew, parser, packets, every other link status, every setting
   * - ``apb_presetn``
     - every ``aclk`` register to its reset value, every setting and status transfer, packet store and ring with its counters, ``irq`` synchronizer
     - lanes and their counters, deskew, parser, video path, tracker state

The tracker is reset by ``pix_rst_n`` because it reads the delivered count,
and the pixel side by ``link_rst_n`` because it reads the line-buffer write
pointer. The gearbox and the line-buffer write side are reset by either, so
``pix_rst_n`` alone clears ``VIDEO_ERRORS`` while the link registers stay
up. The packet store is reset by either of its two clocks' resets, and
``PKT_READ_PTR`` belongs to it.

Ports while in reset
~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. A reset
of the ports' own domain takes effect at once. A reset of another domain
reaches these ports through their clock's reset synchronizer and takes
effect within four edges of that clock.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ports
     - in reset while
     - behaviour
   * - ``rxk_data``
     - ``rxk_rst_n`` or ``link_rst_n`` is low
     - ignored, no entry is written
   * - ``pix_data``, ``pix_de``, ``pix_hsync``, ``pix_vsync``
     - ``pix_rst_n`` or ``link_rst_n`` is low
     - all 0
   * - ``pll_freq``, ``pll_update``
     - ``link_rst_n`` or ``pix_rst_n`` is low
     - 9,625,000 (77 MHz) and 0
   * - ``irq``
     - ``link_rst_n`` or ``apb_presetn`` is low
     - 0
   * - APB outputs
     - ``apb_presetn`` is low
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` at 0, so no transfer completes

After reset
~~~~~~~~~~~

The registers of a domain answer an APB access only once that domain's
status has reached ``aclk`` after the last of the resets that reach it has
been released. An access whose setup phase is sampled before the eighth
``aclk`` edge after the release completes with an error, one sampled on or
after the later of that edge and the first ``aclk`` edge at least six cycles
of the domain's own clock plus four ``aclk`` cycles after the release is
answered normally, and one in between gets either. The later bound is
0.17 µs for a lane, for the link side and for the pixel side at 77 MHz, and
0.68 µs (34 ``aclk`` cycles) for the pixel side at 10 MHz. An access not
answered normally completes with an error, as given under APB protocol. An
access in the first ``aclk`` cycle after the reset of another domain ends
therefore has a defined outcome: the ``aclk`` registers answer, and the
registers of a domain that the reset reached return the error response.
Accesses right after ``apb_presetn`` are given under APB protocol.

A setting copy in another domain is reset with its transfer to the
register's reset value and receives the current register value within 0.2
µs after the later of its two resets ends. Every use of a setting comes
after that: a lane's data is valid only from the first SR after its reset
(see Scrambler), the gearbox starts writing at a frame start, the tracker
starts at an output frame start, and ``pll_freq`` takes ``PLL_BASE`` at the
first filter update after that (or, with the tracker disabled, 1,024
``lclk`` cycles after the link side leaves reset).
A setting written while its destination is in reset or leaving it is
therefore applied, and a reset of the destination domain alone returns that
domain to the settings held in the ``aclk`` registers.

Lane symbols
------------

Symbol format
~~~~~~~~~~~~~

Each lane word carries four symbols, symbol s in bits 10s + 9 to 10s, with
symbol 0 first on the wire. Within a symbol, bit 0 is ``a``, the first bit on
the wire, and bit 9 is ``j`` (abcdei fghj). The code is the standard 8b/10b
code with its 12 control characters.

The running disparity is negative after reset and is carried from symbol 0
to symbol 3 of a word and on to the next word. After every symbol, valid or
not, the running disparity becomes positive if the symbol holds more ones
than zeros, negative if it holds more zeros, and is unchanged if the symbol
is balanced. A 10-bit value that appears in neither the negative nor the
positive column of the code table is a code error, and the symbol is
delivered as data 00h with K = 0. A value that appears only in the column of
the opposite running disparity is a disparity error and decodes normally.
Each error is counted once per symbol in ``LANEk_CODE_ERRORS`` or
``LANEk_DISP_ERRORS``.

Control symbols
~~~~~~~~~~~~~~~

=====  =======  =====  ==========================================================
name   code     value  use
=====  =======  =====  ==========================================================
BS     K28.5    BCh    blanking start
BE     K27.7    FBh    blanking end, active pixels follow
SR     K28.0    1Ch    scrambler reset, sent in place of a BS and taken as a BS
FS     K30.7    FEh    fill start
FE     K23.7    F7h    fill end
SS     K28.2    5Ch    secondary data start
SE     K29.7    FDh    secondary data end
=====  =======  =====  ==========================================================

The value is the 8-bit symbol with K = 1. Any other valid K code is taken
as a symbol that carries no pixel byte. The transmitter places every
control symbol on all four lanes at the same symbol time, and the parser
takes a control symbol at a symbol time when at least three of the four
lanes carry it.

Scrambler
~~~~~~~~~

Each lane descrambles with a 16-bit LFSR, x^16 + x^5 + x^4 + x^3 + 1, after
decoding. SR sets the LFSR to FFFFh and passes unchanged, so the symbol after
SR uses FFFFh. Every other symbol, control symbols included, advances the
LFSR by eight steps. Data symbols are XORed with the LFSR output and control
symbols are not. The following function is the definition, and it both
scrambles and descrambles::

    uint16_t lfsr = 0xffff;

    uint8_t scramble(uint8_t in, int is_k, int is_sr) {
      if (is_sr) { lfsr = 0xffff; return in; }
      uint8_t out = 0;
      for (int i = 0; i < 8; i++) {
        int bit = (lfsr >> 15) & 1;
        out |= (((in >> i) & 1) ^ (is_k ? 0 : bit)) << i;
        lfsr = (uint16_t)((lfsr << 1) ^ (bit ? 0x0039 : 0));
      }
      return out;
    }

After an SR, eight data symbols of 00h scramble to FFh, 17h, C0h, 14h, B2h,
E7h, 02h and 82h. A symbol with a code error advances the LFSR as a data
symbol and leaves the descrambler as 00h. With ``scramble_en`` cleared (``CONTROL`` bit 0) symbols pass
unchanged, and the LFSR still runs.

The receiver resets its LFSR at every SR wherever it falls, so a transmitter
may send SR more often than every 512th BS. After a lane reset the lane's
LFSR starts at FFFFh, and its data bytes are correct only from the next SR
on that lane.

Stream
------

Line structure
~~~~~~~~~~~~~~

After deskew every lane carries the same sequence of control symbols. Per
lane, a line is::

    BS VB-ID Mvid[7:0] Maud[7:0] <blanking> BE <active> BS ...

The three data symbols after BS (or SR) are VB-ID, Mvid[7:0] and Maud[7:0].
VB-ID bit 0 is the vertical blanking flag (1 in vertical blanking lines),
bit 1 the field ID and bit 3 the no-video flag. The flag is taken as 1 when
bit 0 is 1 on at least three of the four lanes. Between BS and BE the
blanking symbols are dummy data (00h) or secondary data. Every data symbol
from BE up to the next BS is a pixel byte, except the symbols from FS to FE
inclusive, which are fill. A vertical blanking line has no BE.

Every line must last at least 8 × ``ELASTIC_DEPTH`` + 16 symbol times on each
lane, from its BS (or SR) to the next (80 at depth 8, 144 at depth 16 and 208
at depth 24). With shorter lines the deskew may not align.

A frame is ``Vheight`` active lines followed by vertical blanking lines, and
the vertical blanking starts at the first BS whose VB-ID bit 0 is 1 after a
line with bit 0 at 0. The frame's first active line is the first line with a
BE after vertical blanking.

Pixels and transfer units
~~~~~~~~~~~~~~~~~~~~~~~~~

Lane k carries pixels k, k + 4, k + 8 and so on of each line, each as three
bytes R, G and B in that order. A line of ``Hwidth`` pixels is 3 ·
``Hwidth`` / 4 bytes per lane, and ``Hwidth`` must be a multiple of 8.

The active part of a line is sent in 64-symbol transfer units. Each holds
its pixel bytes first, then FS, fill bytes and FE. The last transfer unit of
a line may end at BS without fill.

Main stream attributes
~~~~~~~~~~~~~~~~~~~~~~

The MSA is sent once per frame in vertical blanking as ``SS SS``, nine data
symbols per lane, and ``SE``.

====  ==========================================================================================
lane  bytes after SS SS, in order
====  ==========================================================================================
0     Mvid[23:16], Mvid[15:8], Mvid[7:0], Htotal[15:8], Htotal[7:0], Vtotal[15:8],
      Vtotal[7:0], {HSP, HSW[14:8]}, HSW[7:0]
1     Mvid[23:16], Mvid[15:8], Mvid[7:0], Hstart[15:8], Hstart[7:0], Vstart[15:8],
      Vstart[7:0], {VSP, VSW[14:8]}, VSW[7:0]
2     Mvid[23:16], Mvid[15:8], Mvid[7:0], Hwidth[15:8], Hwidth[7:0], Vheight[15:8],
      Vheight[7:0], 00h, 00h
3     Nvid[23:16], Nvid[15:8], Nvid[7:0], MISC0, MISC1, 00h, 00h, 00h, 00h
====  ==========================================================================================

``Htotal``, ``Hstart``, ``Hwidth`` and ``HSW`` are in pixels, ``Vtotal``,
``Vstart``, ``Vheight`` and ``VSW`` in lines. ``Hstart`` counts from the
HSYNC leading edge to the first active pixel and ``Vstart`` from the VSYNC
leading edge to the first active line. HSP or VSP at 1 makes that sync
active low. ``Htotal`` and ``Hstart`` must be even, because the output is
timed in pixel pairs.

The MSA is taken only when all nine symbols of all four lanes arrived
between ``SS SS`` and ``SE`` and the three copies of Mvid on lanes 0 to 2
are equal. The MSA registers are then updated together and the
``msa_update`` interrupt is raised. A shorter or longer sequence is ignored.
An MSA of the right length whose Mvid copies differ has a garbled lane. It
is dropped whole and counted in ``MSA_ERRORS``, and it raises no interrupt,
so the registers keep the last MSA that was taken. A fault confined to the
fields that only one lane carries (lane 3, or the bytes after Mvid) is not
detected, and such an MSA is taken.

Secondary data packets
~~~~~~~~~~~~~~~~~~~~~~

A secondary data packet (SDP) is sent between BS and BE or in a vertical
blanking line, as a single ``SS`` followed by data symbols up to ``SE``.
Each symbol time across the four lanes forms one 32-bit word {lane 3, lane
2, lane 1, lane 0}. The first word is the header (HB3 to HB0), followed by
up to 15 payload words.

The accepted burst is one packet of up to 16 words, or two packets of up to
nine words each back to back, followed by at least 64 symbol times without
secondary data. Every burst within that rule is stored complete. A packet
longer than 16 words is cut at 16 words. Words of a packet that do not fit
the staging FIFO are dropped. In either case the record is stored with its
truncated flag set and ``PKT_OVERFLOWS`` counts the packet once.

A packet ends only at its ``SE``. A packet that is closed by a BS, a BE or
another ``SS`` before its ``SE`` is dropped whole and counted once in
``PKT_OVERFLOWS``, and ``PKT_WRITE_PTR`` does not move. This is the case
when the ``SE`` is lost to a realignment, because the deskew resumes at a
BS, and when the ``SE`` is damaged on two or more lanes.

Packet memory
-------------

The packet memory holds 256 words as a ring of records. A record is one
descriptor word followed by the packet's words.

=======  ============================================
bits     descriptor field
=======  ============================================
31:24    0
23       truncated
22:16    0
15:0     length of the packet in words
=======  ============================================

The descriptor occupies the slot at the write pointer, reserved before the
first word, and is written after the last word. ``PKT_WRITE_PTR`` is the
word address of the next free slot and advances past a record only once the
whole record is written, so every word from ``PKT_READ_PTR`` up to
``PKT_WRITE_PTR`` belongs to a complete record. The ring is empty when the
two pointers are equal. It holds at most 255 words, because the slot before
``PKT_READ_PTR`` always stays free: a record that would reach it is dropped
whole and counted in ``PKT_OVERFLOWS``.

The controller reads records through the window at ``PKT_MEM`` (word w at
byte address 400h + 4w) and then writes ``PKT_READ_PTR`` with the address
after the last word it has consumed, modulo 256. The store treats the words
from ``PKT_READ_PTR`` up to ``PKT_WRITE_PTR`` as unread. A value written
outside that range is not checked, and it makes the store drop records
until it is corrected. A word read outside that range returns undefined
data.

Pixel output
------------

Timing
~~~~~~

The timing generator counts h in pixel pairs, from 0 to ``Htotal`` / 2 − 1,
and v in lines, from 0 to ``Vtotal`` − 1, with v = 0 the first VSYNC line.
Every output changes on the same ``pclk`` edge for the same pixel pair.

=============  ====================================================================
output         rule
=============  ====================================================================
``pix_hsync``  active for the first ⌈``HSW`` / 2⌉ pairs of each line (h = 0 first)
``pix_vsync``  active for lines 0 to ``VSW`` − 1, changing with h = 0
``pix_de``     high for pixels ``Hstart`` to ``Hstart`` + ``Hwidth`` − 1 of lines
               ``Vstart`` to ``Vstart`` + ``Vheight`` − 1
``pix_data``   the two pixels of the current pair while ``pix_de`` is high, else 0
=============  ====================================================================

A sync's active level is 0 when its polarity bit (HSP or VSP) is 1, and 1
otherwise. Each clock with ``pix_de`` high carries pixels 2h' and 2h' + 1 of
the line, h' counted from the first active pair, with the even pixel in bits
23:0. The pixels of output line n are those of input active line n of the
same frame.

Frame lock
~~~~~~~~~~

The output frame follows the input's vertical blanking by one line. When the
start of the input's vertical blanking reaches the pixel side, the generator
waits ``Htotal`` / 2 ``pclk`` cycles and then sets h = 0 and v = ``Vstart``
+ ``Vheight``, the first front-porch line. That instant is the output frame
start, counted in ``PIXEL_STATUS`` ``frame_count``. Each output line is then
read while the next input line is written. When ``pclk`` runs at the
stream's rate the lock finds the generator at that position already, and
otherwise the lock shortens or lengthens the front porch. An output frame
cut short by the lock loses the rest of its active lines.

New attributes reach the pixel side after each MSA and apply from the next
output frame start. From the lane clock edge that takes the word holding the
SE of an MSA on the latest lane, the attributes reach the MSA registers
after 11 to 14 ``lclk`` cycles, and the pixel side after up to 3 more
``lclk`` cycles and 3 ``pclk`` cycles of the transfer's wait and 3 ``pclk``
cycles of its synchronizer (12 to 19 ``lclk`` and 3 ``pclk`` cycles measured
at 77 MHz). The start of a vertical blanking, from the lane clock edge that
takes its BS on the latest lane, reaches the pixel side after 10 to 13
``lclk`` cycles and 2 ``pclk`` cycles. After a reset of ``pix_rst_n`` alone the attributes of
the last MSA taken reach the pixel side again without a new MSA.

A vertical blanking start that reaches the pixel side while it is in reset
is taken when it leaves reset, so the first output frame start after that
reset can come at another time. The next blanking start places the output
again.

Before the first frame
~~~~~~~~~~~~~~~~~~~~~~

After reset, ``pix_data``, ``pix_de``, ``pix_hsync`` and ``pix_vsync`` are
0. Once the attributes have reached the pixel side the syncs take their
inactive level, and the generator starts at the first output frame start.
Until then ``pix_de`` stays low, and the words of each frame written to the
line buffer are discarded at the input's next vertical blanking start. A
frame of more than 512 words that is written before the first output frame
start therefore overflows the buffer and is counted in ``VIDEO_ERRORS``.

Line buffer faults
~~~~~~~~~~~~~~~~~~

A pixel word that is read from an empty line buffer gives zeros and is
counted in ``PIXEL_STATUS`` ``underflow_count``. A word that arrives while
the buffer is full is dropped and counted in ``VIDEO_ERRORS``. Bytes left
over at the start of a line, from a line with a byte count that is not a
whole number of words, are dropped, and the line is counted as a gearbox
line error. At the start of the output's vertical blanking every word written
before the input's vertical blanking start is discarded, and the words
written after it, which belong to the next frame, are kept. The pixels are
therefore bit-exact again from the next frame after any fault in the stream.

Every fault count sets ``line_buffer_error`` as it rises. A reset of
``pix_rst_n`` alone clears ``VIDEO_ERRORS`` and ``underflow_count`` and sets
no interrupt, and the next fault after it sets ``line_buffer_error`` again.
Such a reset can end in the middle of a line, so the bytes before the first
line start after any reset that reaches the gearbox are dropped without a
gearbox line error.

Clearing ``video_enable`` stops line-buffer writes at once, and setting it
again resumes them at the next frame start. While ``video_enable`` is 0 the
output keeps its timing and reads on, so once the buffer is empty it drives
zeros during DE and counts each word read as an underflow.

When the input sends only blanking lines, the output keeps its timing with
zeros during DE, counts an underflow for each eight-pixel word, and
``frame_count`` counts only output frame starts placed by a blanking start.

PLL frequency word
------------------

``pll_freq`` is the requested ``pclk`` frequency with an LSB of 8 Hz, so
9,625,000 is 77 MHz. The tracker compares the pixel times that Mvid / Nvid
predicts from the aligned link with the pixel pairs that the output
delivers, and its PI filter updates every 1,024 ``lclk`` cycles:

    error = change of (predicted − 2 · delivered pairs) since the last output frame start

    e = error saturated to −8000h .. 7FFFh, the value shown in ``PHASE_ERROR``

    integral = integral + (e << ``loop_shift_i``)

    ``pll_freq`` = ``PLL_BASE`` + (e << ``loop_shift_p``) + integral

The shifts are arithmetic left shifts, so the gains are 2^``loop_shift_p``
and 2^``loop_shift_i``. A shift above 12 acts as 12, and both shifts are
taken with the error sample. Each shifted term saturates at 26 bits
(−2^25 .. 2^25 − 1). The integral saturates at 25 bits and ``pll_freq`` to 0
and FFFFFFh. ``pll_update`` is high for one cycle, the first in which
``pll_freq`` holds the updated value, 16 ``lclk`` cycles after the error is
sampled.

========================================  ===================================================================
state                                     ``pll_freq`` and ``pll_update``
========================================  ===================================================================
in reset                                  9,625,000, no pulse
``tracker_enable`` = 0                    ``PLL_BASE`` at every update, with a pulse, and the integral at 0
enabled, not yet tracking                 held, no pulse
tracking                                  filter output at every update, with a pulse
alignment lost                            held with the integral, no pulse
ratio step above 1/256                    ``PLL_BASE`` with a pulse, and the integral at 0, then as not yet tracking
========================================  ===================================================================

Tracking starts at the first output frame start at which the link is
aligned and a ratio from an MSA with nonzero Nvid is in use, and the update
period restarts there. While alignment is lost the filter is frozen. After
realignment the comparison restarts at the next output frame start from a
newly taken reference, so ``pll_freq`` continues from its value before the
loss. ``PHASE_ERROR`` shows the current error. A new ratio more than 1/256
away from the one in use (Mvid under the same Nvid, or any change of Nvid)
ends tracking, and it starts again at the next output frame start from
``PLL_BASE``, which the controller writes for the new rate.
``link_rst_n`` or ``pix_rst_n`` clears the ratio in use with the tracker, so
tracking starts again at the first output frame start after the next MSA.

With the reset gains (``loop_shift_p`` 9, ``loop_shift_i`` 4) the tracker
pulls ``pclk`` in from a start offset of up to ±1.0% from the M/N rate
without a line-buffer overflow or underflow. From 2.0 ms after the first
update after tracking starts or resumes, the mean of ``pclk`` over every
window of 40 updates (0.51 ms) is within 75 ppm of the M/N rate over the
same window for frames of 40 to 200 lines, and within 55 ppm for frames of
200 lines. This holds for a video PLL that settles on a new word at once or
within three updates (38 µs). With the
lane clocks' 0.5% down-spread the M/N rate is taken as its mean over whole
periods of the spread, and the window mean is within 65 ppm of it. The M/N
rate over one window moves by about 40 ppm with the phase of the spread at
the window's ends, which the loop does not follow. The output reads its
first line one vertical blanking after the frame start at which tracking
starts, so the pull-in runs while the output reads, and the line buffer
holds throughout it. Once locked, ``pll_freq`` steps by about
2^(``loop_shift_p`` + 1) LSB around its mean, because the delivered count
moves in pairs and the aligned words arrive unevenly. With the reset gains
every word lies within 2,400 LSB of the lock word, the word at which
``pclk`` equals the M/N rate, and within 3,300 LSB with the down-spread.
Smaller gains may be written after the pull-in, with ``loop_shift_i``
lowered by two for each step of ``loop_shift_p``.

Interrupt
---------

Each ``IRQ_STATUS`` bit is set when the corresponding status seen in
``aclk`` changes. A status that reaches ``aclk`` in its first transfer after
a reset sets nothing. ``VIDEO_ERRORS`` sets ``line_buffer_error`` only when
it changes to a value other than 0, because its counts clear only with
``pix_rst_n`` or ``link_rst_n`` and a reset of ``pix_rst_n`` alone leaves the
link registers up.

===  ======================  ===================================================================
bit  name                    set when
===  ======================  ===================================================================
0    ``msa_update``          a new MSA has been taken
1    ``packet_received``     ``PKT_COUNT`` changes (packets stored or overflows)
2    ``elastic_overflow``    any ``LANEk_OVERFLOWS`` changes
3    ``alignment_lost``      ``realign_count`` in ``DESKEW_STATUS`` changes
4    ``line_buffer_error``   ``VIDEO_ERRORS`` or ``underflow_count`` rises
5    ``lane_code_error``     any ``LANEk_CODE_ERRORS`` or ``LANEk_DISP_ERRORS`` changes
===  ======================  ===================================================================

``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is set in
both. It is formed on ``aclk`` from the state after each edge and passed to
``lclk`` through a two-stage synchronizer and the output register. After
the ``aclk`` edge that completes a write that clears the last enabled bit
(to ``IRQ_STATUS`` or ``IRQ_ENABLE``), ``irq`` falls on the third ``lclk``
edge, two to three ``lclk`` cycles later. It rises with the same delay
after a bit is set.

APB protocol
------------

The port is an APB slave with single transfers, ``apb_pready`` and
``apb_pslverr``. Every register is 32 bits wide and accessed as a word.
Address bits 1:0 are ignored. Reserved bits read as 0 and are ignored on
write.

Every access completes with zero wait states, with ``apb_pready`` high in
the first cycle of the access phase, except a read of the ``PKT_MEM``
window, which takes one wait state: ``apb_pready`` is low in the first
cycle of the access phase and high in the second, with the data. The value
of ``apb_pready`` outside an access phase is not defined, except in reset.
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from registers. An
access never waits on another clock.

The APB logic leaves reset on the second ``aclk`` edge after ``apb_presetn``
rises. An access whose setup phase is sampled on the first or second edge
after the release is answered from its access phase and completes on the
fourth edge, with wait states until then, error responses included. A
transfer held across the release also completes on the fourth edge.

An access ends with ``apb_pslverr`` high, ``apb_prdata`` 0 and no effect in
these cases, with zero wait states except right after ``apb_presetn``:

* the address maps to no register (including 800h to FFFh),
* a write to a read-only register or to the ``PKT_MEM`` window,
* the register belongs to a domain that is down.

A lane k register is down while lane k's status has not reached ``aclk``
since its last reset. A link register, ``PKT_READ_PTR`` and the ``PKT_MEM``
window are down while the link side's status has not reached ``aclk``, and
``PIXEL_STATUS`` while the pixel side's has not. The ``aclk`` registers
always answer. ``STATUS`` shows which domains are up.

Counters and status
~~~~~~~~~~~~~~~~~~~

Every count and status that lives in another domain is read from a held
copy in ``aclk``, refreshed by continuous transfers. A read returns one
consistent snapshot of the source, never a mix of two values, and both
fields of a register come from the same snapshot. The snapshot was taken at
most three cycles of its source clock plus six ``aclk`` cycles before the
read, so it may be one update old. That is 0.17 µs for the lanes, the link
side and the pixel side at 77 MHz, and 0.42 µs for the pixel side at 10 MHz. Every counter
saturates at FFFFh and clears only with its reset.

Register map
------------

===========  =========================  ======  ======  ===============================================
address      name                       access  domain  fields
===========  =========================  ======  ======  ===============================================
000h         ``ID``                     RO      aclk    [31:0] 4544_5258h ("EDRX")
004h         ``CONTROL``                RW      aclk    [0] scramble_en, [1] video_enable,
                                                        [2] tracker_enable
008h         ``STATUS``                 RO      aclk    [3:0] lane_up, [4] link_up, [5] pixel_up,
                                                        [6] aligned, [7] msa_valid
00Ch         ``IRQ_STATUS``             RW1C    aclk    [5:0] interrupt status
010h         ``IRQ_ENABLE``             RW      aclk    [5:0] interrupt enables
014h         ``PLL_BASE``               RW      aclk    [23:0] base frequency word
018h         ``LOOP_SHIFT``             RW      aclk    [3:0] loop_shift_p, [11:8] loop_shift_i,
                                                        gains as powers of two
01Ch         ``PKT_READ_PTR``           RW      link    [7:0] read pointer
100h + 10hk  ``LANEk_CODE_ERRORS``      RO      lane k  [15:0] code errors
104h + 10hk  ``LANEk_DISP_ERRORS``      RO      lane k  [15:0] disparity errors
108h + 10hk  ``LANEk_OVERFLOWS``        RO      link    [15:0] elastic overflows of lane k
200h         ``DESKEW_STATUS``          RO      link    [15:0] bs_missing_count, [31:16] realign_count
204h         ``MSA_MVID``               RO      link    [23:0] Mvid
208h         ``MSA_NVID``               RO      link    [23:0] Nvid
20Ch         ``MSA_H``                  RO      link    [15:0] htotal, [31:16] hwidth
210h         ``MSA_HSTART``             RO      link    [15:0] hstart, [30:16] hsw, [31] hsp
214h         ``MSA_V``                  RO      link    [15:0] vtotal, [31:16] vheight
218h         ``MSA_VSTART``             RO      link    [15:0] vstart, [30:16] vsw, [31] vsp
21Ch         ``MSA_MISC``               RO      link    [7:0] misc0, [15:8] misc1
220h         ``PKT_WRITE_PTR``          RO      link    [7:0] write pointer
224h         ``PKT_COUNT``              RO      link    [15:0] packets stored, [31:16] overflows
228h         ``VIDEO_ERRORS``           RO      link    [15:0] line-buffer overflows,
                                                        [31:16] gearbox line errors
22Ch         ``TRACKER``                RO      link    [23:0] pll_freq
230h         ``PHASE_ERROR``            RO      link    [15:0] phase error
234h         ``MSA_ERRORS``             RO      link    [15:0] MSAs dropped for unequal Mvid copies
300h         ``PIXEL_STATUS``           RO      pixel   [15:0] frame_count, [31:16] underflow_count
400h-7FCh    ``PKT_MEM``                RO      link    [31:0] packet memory word (address − 400h) / 4
===========  =========================  ======  ======  ===============================================

Reset values
~~~~~~~~~~~~

=====================  ===================================================================
register               reset value
=====================  ===================================================================
``CONTROL``            0000_0007h: scrambling, video and tracker enabled
``IRQ_STATUS``         0
``IRQ_ENABLE``         0
``PLL_BASE``           0092_DDA8h (9,625,000, 77 MHz)
``LOOP_SHIFT``         0000_0409h: loop_shift_p 9, loop_shift_i 4
``PKT_READ_PTR``       0, also after every link reset
all counters           0
MSA registers          0, ``msa_valid`` 0 until the first MSA
``TRACKER``            0092_DDA8h
=====================  ===================================================================

Field notes
~~~~~~~~~~~

``STATUS`` ``lane_up[k]`` is set when lane k's read side, out of reset,
first sees its write pointer move, and it stays 1 until a reset reaches that
read side, also while ``rclkk`` is stopped. ``link_up`` and ``pixel_up`` are 1 while the
link and pixel registers answer, and ``aligned``, ``msa_valid`` and
``lane_up`` read 0 while the link side is down. ``bs_missing_count`` counts
failed BS checks of the aligned deskew and ``realign_count`` the restarts
of its search. ``PHASE_ERROR`` is the running tracker error in pixel times,
two's complement, saturated to 7FFFh and 8000h. It is updated every ``lclk``
cycle, and the filter samples it every 1,024 cycles. ``PKT_COUNT`` counts stored
records and, in its upper half, packets that were cut, truncated or
dropped. ``MSA_ERRORS`` counts MSAs of the right length that were
dropped because their Mvid copies differ. A write of 1 to an ``IRQ_STATUS``
bit clears it, and a write of 0 has no effect.

Concurrent requests
-------------------

Where two requests meet on one register, memory word or transfer, the
outcome is as below. Requests not listed here do not meet, and their order
is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - clearing write to ``IRQ_STATUS`` on the same ``aclk`` edge as a new event for that bit
     - The event wins and the bit stays set. An event for another bit on that edge is set as usual.
   * - write to ``IRQ_ENABLE`` on the same edge as an event
     - ``irq`` follows the new enables and the updated status together.
   * - two writes to one setting closer than one transfer (0.2 µs)
     - The destination holds the last value within 0.2 µs of the last write. An earlier value may be applied for a while or not at all.
   * - ``PLL_BASE`` or ``LOOP_SHIFT`` written while the tracker runs
     - The new value is used from the first filter update whose error sample is taken after it reaches ``lclk``. The integral is kept.
   * - ``scramble_en`` changed while a stream runs
     - Each lane applies it at its own lane word within 0.2 µs, so the pixels of the lines in which it changes are undefined.
   * - ``video_enable`` cleared or set during a frame
     - Writes to the line buffer stop at once and resume at the next frame start. While ``video_enable`` is 0 the output keeps its timing and reads on, so once the buffer is empty it drives zeros during DE and counts each word read as an underflow (Line buffer faults).
   * - configuration write while the destination domain is in reset
     - The register takes the value, which is transferred once the destination leaves reset.
   * - configuration write while the destination domain leaves reset
     - The current value is transferred after the reset ends, before the destination uses it.
   * - APB read of a counter or status while it changes
     - A whole snapshot, at most one update old, never a mix of two values and never below an earlier read of the same counter.
   * - MSA arriving while the MSA registers are read
     - Each register is one snapshot, but two registers can come from different MSAs. Reading after the ``msa_update`` interrupt avoids that.
   * - write to ``PKT_READ_PTR`` while a record is written
     - Each word of the record is checked against the pointer that has reached ``lclk`` when the word is written. The record is dropped whole at the first word that would fill the slot before that pointer, even if a later pointer would have freed it. A pointer moved forward never drops a record that fits against the earlier one.
   * - read of a ``PKT_MEM`` word while the store writes
     - A word between the pointers is complete and stable. Any other word is undefined.
   * - SDP arriving while the staging FIFO is full
     - The words that do not fit are dropped, the record is stored truncated and ``PKT_OVERFLOWS`` counts it.
   * - record that would overwrite unread words
     - Dropped whole and counted in ``PKT_OVERFLOWS``.
   * - SDP whose SE never arrives (a lane reset, a realignment or a BS in its place)
     - Dropped whole and counted once in ``PKT_OVERFLOWS``, and ``PKT_WRITE_PTR`` does not move (see Secondary data packets).
   * - line-buffer read and write of the same word
     - Cannot happen, because the FIFO pointers keep them apart and a word is read only after it has been written.
   * - start of the input's vertical blanking arriving while an output frame runs
     - The output frame start follows ``Htotal`` / 2 ``pclk`` cycles later, and the front porch is shortened or lengthened (Frame lock).
   * - the domain behind a register goes down during the access phase of a read
     - The read completes without error, with the value taken in the setup phase. A ``PKT_MEM`` read whose link side goes down before its data ends with ``apb_pslverr`` and 0 after its wait state.
   * - the link side goes down during the access phase of a write to ``PKT_READ_PTR``
     - The write completes without error and has no effect, because the pointer is cleared with the ring.
   * - ``apb_presetn`` asserted during a transfer
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` fall at once, and the transfer neither completes nor takes effect. If ``apb_psel`` and ``apb_penable`` are still high when the reset is released, the transfer completes on the fourth ``aclk`` edge after the release and takes effect (APB protocol).
   * - APB access in the first cycle after a reset ends
     - Error response until that domain's status has reached ``aclk``, then a normal access. After ``apb_presetn``, an access whose setup phase is sampled on the first or second ``aclk`` edge after the release completes on the fourth edge, with wait states until then (APB protocol).
   * - two resets released in any order or cycle
     - The order is free. The block ends in the same state.

edp_rx verification plan
========================

The block is verified against Ports and Registers by a reference model, a
self-checking top-level testbench written from the specification, a few
unit tests that need parameters the testbench cannot set, and the sign-off
command. The testbench is written by someone other than the RTL's author.

Reference model
---------------

The model in ``model/`` is written in Python. Its source side builds the
lane symbol streams of a described case (timing, pixels, packets, skew and
faults) with 8b/10b coding, scrambling, transfer units and secondary data.
Its receiver side gives the expected aligned symbols, MSA fields, packet
records, output timing and M/N prediction. The model writes the stimulus
and the expected results that the tests read, and it has a self-test of its
own coding and scrambling and of the tracker's pull-in from ±0.5% and ±1%
(error peak below 224 pixel times, t_lock within 2.0 ms).

Testbench
---------

The testbench top is ``edp_rx_tb``. It drives the four lanes with their own
clocks, ``lclk``, ``pclk`` and APB, checks every output against the
expected values and ends with a pass or fail line. Each run is selected by
its plusarg.

=========================  ==============================================================================
run                        checks
=========================  ==============================================================================
``+test=workload``         Sustained 1920x1200 stream, lanes skewed by up to eight symbols and lane clocks
                           0.5% slow against a fixed ``lclk``, over 20 lines: no elastic overflow and
                           bit-exact pixels. Prints ``FIGURE lane_symbols_per_clock`` and
                           ``FIGURE pixels_per_clock`` and gives the activity for power.
``+test=resets_alone``     Each reset alone in mid-traffic at its 1.0 µs minimum, an access in the first
                           cycle after it ends, each port's behaviour in reset, and a setting changed
                           before a reset of its destination domain alone and applied after it. A hidden FS
                           then counts a gearbox line error, ``pix_rst_n`` alone must clear
                           ``VIDEO_ERRORS`` without setting ``line_buffer_error``, and a second hidden FS
                           must set it.
``+test=resets_together``  All resets together at the minimum length, from a random start state. Then
                           160 × 8 pixels in 200 × 12 frames whose first three MSAs are lost, and again with
                           two and with four lost: the first frame shown must be bit-exact from its first
                           pixel, with no underflow. Last, 160 × 26 pixels (520 words) in 200 × 30 frames
                           whose first three MSAs are lost: the third frame must overflow the 512-word line
                           buffer by exactly 8 words. After all resets again the stream has one active line a
                           frame (160 pixels in 200 × 12 frames, then 232 pixels in 272 × 6 frames). The first
                           frame shown and the next four, then three, frames must be bit-exact with
                           ``Hwidth`` pixels checked in each, ``underflow_count`` and ``VIDEO_ERRORS`` at 0
                           and ``line_buffer_error`` clear. A hidden FS then writes extra words after one
                           frame's line, and the two frames after it must be bit-exact.
``+test=bs_errors``        BS and SR corrupted on each lane, one lane held in reset, and one lane slipped by
                           one symbol: no overflow on the other lanes, realignment within two lines, and
                           bit-exact pixels outside the damaged lines. In twelve frames lane 1 then loses
                           its BS on two vertical blanking lines in a row, and the line on which the deskew
                           realigns opens with a 16-word packet. Lane 0 runs 16 symbols ahead of lane 1, so
                           it waits with a full deskew input buffer, and the packet must be read back exact.
                           Then lane 1 is moved 48 symbol times behind lane 0 during a link reset: aligned
                           within four lines, no elastic overflow, ``DESKEW_STATUS`` at 0 and bit-exact
                           pixels from the next frame. Last, lane 1 moves 11 symbols further, beyond the
                           tolerance, and after each of six link resets no BS check may fail, the held
                           lanes must count an overflow and the restarts must not outnumber the overflows.
                           Once the other lanes follow by 11 symbols, pixels must be bit-exact again.
``+test=packets``          Back-to-back packets in vertical blanking at the accepted burst, including pairs
                           of one to six words with each length starting at each symbol time of the aligned
                           cycle, every word read back over APB. An SS SE without a header stores nothing.
                           Packets of 17 to 19 words ending at each symbol time are stored cut with the
                           truncated flag. Seventeen 16-word packets without a read pointer update fill the
                           ring with 15 records and the last two are dropped whole. In 24 header-only packets
                           back to back each is stored complete or counted once in ``PKT_OVERFLOWS``, and
                           three nine-word packets overrun the staging FIFO, each counted in
                           ``PKT_OVERFLOWS``. A lane reset then cuts a 200-word packet that follows a
                           nine-word one before its SE, after the staging FIFO has dropped some of its
                           words. The first packet after the realignment opens the realigned line, and it
                           and every later packet must be stored complete. The read pointer is moved at five
                           times across the arrival of a record that needs it, which must be stored whole or
                           dropped whole and counted, with both outcomes seen, while an unread record is read
                           back. A reset of lane 2 in the middle
                           of a lone 200-word packet then loses its SE, and the packet must leave no record,
                           keep ``PKT_WRITE_PTR`` and count once in ``PKT_OVERFLOWS``, with the next two
                           packets stored exact. Eight packets without an SE are then each closed by the SS
                           of the next packet, at every symbol time of the aligned cycle, and each must be
                           dropped and counted once while the packet after it is stored exact. Last, a 58-
                           to 61-word packet that has lost words to a full staging FIFO is closed by an SS at
                           each symbol time, and the packet that the SS opens must be stored exact.
``+test=counters``         An error in every word for 1,000 words and two in one word, read while it climbs,
                           and each counter read in the first cycle after each reset. While the counts stand still, a cleared
                           ``lane_code_error`` bit must stay clear.
``+test=frame_lock``       DE, HSYNC and VSYNC against the attributes across frame boundaries, the output
                           frame one line after the input's vertical blanking, and the outputs before the
                           first frame. New timing (``Htotal`` 200 to 102, then 102 to 166 with ``HSW`` 10
                           to 34 and ``HSP`` 0 to 1) is announced in the third line of a vertical blanking
                           and sent from the next frame: the old timing must hold until the next output
                           frame start. One MSA with Nvid = 0 must show in ``MSA_NVID`` and leave every
                           update 1,024 ``lclk`` cycles after the last. The rate steps below then run on in
                           the same stream.
``+test=tracker``          Full 1,920-pixel lines in 40-line frames, and a PLL model whose ``pclk`` is 1%
                           below the word, so ``pclk`` starts 1% slow, on the overflow side of the line
                           buffer. At the error peak, 0.22 ms after the first update, lane 1 is held in reset
                           for 250 µs, longer than 16,384 ``pclk`` cycles, so ``pll_freq`` must hold without
                           a pulse and ``PHASE_ERROR`` must saturate at 8000h. Meanwhile every symbol of lane
                           0 is a code error and every symbol of lane 2 a disparity error, and both counters
                           must read FFFFh. After realignment the first update must follow an output frame
                           start, and from 2.0 ms after it every 40-update window ending up to 2.13 ms must
                           hold the mean of ``pclk`` within 50 ppm of the M/N rate, and every word within 150
                           ppm, with no line-buffer overflow or underflow and bit-exact pixels. With
                           ``LOOP_SHIFT`` at 0F0Fh the lock must hold for 12 updates.
rate steps                 Short frames with ``pclk`` following the word, lanes 0.5% slow. Mvid steps of 0.19%, one
                           up before the 1% steps and one down after them, must leave every update from the
                           change on 1,024 cycles after the last. After a ``PLL_BASE`` write for the new rate,
                           an Mvid step of 1% up and then one down must each give a pulse with ``PLL_BASE`` off
                           the update period, and the next update more than 1,024 cycles later, close to
                           ``PLL_BASE``, with bit-exact pixels after it.
``+test=irq``              Each interrupt source, a clearing write meeting a new event, and ``irq`` falling
                           two to three ``lclk`` cycles after each clear.
``+test=reset_phases``     Each reset's edges swept across the phases of every other clock and across each
                           cycle of a transfer between clocks. Packet window reads of a stored record run back
                           to back from each fall of ``link_rst_n``, and a read that the reset cuts off must end
                           with the error response and data 0.
``+test=stream_faults``    A hidden FS, a lane slipped by one symbol, a lane reset under the tracker and
                           scrambling turned off before a lane reset, with pixels bit-exact from the next
                           frame. Two MSAs with every byte changed, one symbol short and one symbol long,
                           must leave every MSA register at the values of the last full MSA. Three MSAs
                           with lane 0, 1 or 2 garbled must each be dropped, counted in ``MSA_ERRORS`` and
                           raise no ``msa_update``, and the next whole MSA must be taken. A later frame
                           carries an SS in its last blanking line and a BE in the horizontal blanking of its
                           first active line on lane 0 alone, and a VB-ID flag of 1 in its second active line
                           and an FE in the fill of its third on lanes 1 and 3 alone. None of them may be
                           taken, so the frame must be bit-exact with ``VIDEO_ERRORS``, ``PKT_COUNT`` and
                           ``PKT_WRITE_PTR`` unchanged. Scrambling is
                           switched while a lane is in reset and as another leaves reset. Then, in 64-pixel
                           lines (``Htotal`` 112) of 120-line frames with four blanking lines, ``pclk`` runs at
                           a third of the stream's rate for one frame, so the line buffer overflows, and is
                           back at the stream's rate within that frame's blanking: the next frame must be
                           bit-exact. Last, with ``pclk`` at the stream's rate and the last transfer unit of
                           each line running up to the BS, 184 × 2 frames (``Htotal`` 272) change four times
                           to 88 × 1 (``Htotal`` 174), announced in the last 184 × 2 frame's blanking. The
                           lock cuts that frame's output in its second line. The frame ends on each of the
                           four symbol phases in turn, so in two of the four its last word and the VB-ID
                           after it reach the line buffer in one ``lclk`` cycle. The three 88 × 1 frames
                           after each cut must be bit-exact with 88 pixels counted in each, and no underflow.
``+test=registers``        Reset values, access types, every error response, unmapped addresses and the
                           wait state of the packet window. Each RW register keeps its value while the
                           others are written, and with the tracker off ``pll_freq`` equals ``PLL_BASE``,
                           the second of two writes closer than one transfer.
                           With both loop shifts at 0 and ``pclk`` 2% off the M/N rate, ``pll_freq`` must stay
                           at FFFFFFh above a ``PLL_BASE`` of FFFFFFh and at 0 below a ``PLL_BASE`` of 0.
                           The run ends in test mode, with every domain on ``test_clk`` (40 ns) and the
                           APB and lanes driven from it. ``ID``, ``STATUS``, one code error on each lane,
                           a ``pix_de`` pulse and a counted output frame must then be seen. Last,
                           ``link_rst_n`` alone right after an MSA must set ``msa_update``, because in test
                           mode it clears the taken-MSA count under an ``aclk`` copy that stays up.
=========================  ==============================================================================

The sign-off goals are at least 16 for ``lane_symbols_per_clock`` and at
least 2 for ``pixels_per_clock``, the throughput derived in the block
specification, section Throughput.

Own tests
---------

``make test`` builds the lane and deskew units with Verilator and
assertions on, at ``ELASTIC_DEPTH`` 8, 16 and 24, because the sign-off
testbench cannot override parameters. Each build measures the latency from
the capture of a BS on the latest lane to the aligned vector against the
limit of 12 ``lclk`` cycles, and checks that every Gray bus changes at most
one bit per source clock edge, on lines of 210 symbols per lane, above the
minimum of Ports and Registers, Line structure, at every depth run (208 at
depth 24). It also runs the unit test of ``apb_regs`` listed under
Concurrent requests.

The same builds run the deskew cases below. In each, the link is reset
alone for 1.0 µs at intervals that differ by up to a quarter, so the lanes
enter the search at another point of a line each time, and ``STATUS``, ``IRQ_STATUS``,
``DESKEW_STATUS``, ``LANEk_OVERFLOWS`` and ``MSA_ERRORS`` are polled through
the APB port. The stimulus sends an SR every few lines, so the aligned
symbols can be compared with the model from the first SR after each reset.
Where the search restarts within a window, each stretch of alignment is
compared from the line on which it starts.

=============================================  ==================================================================
case                                           pass condition after every link reset
=============================================  ==================================================================
latest lane at 4 × (``ELASTIC_DEPTH`` − 4)     aligned within 2 µs plus four lines and stays aligned, no
symbols (16, 48 and 80), lane clocks 0.5%      overflow, ``DESKEW_STATUS`` and ``MSA_ERRORS`` at 0, aligned
slow, 350 symbols per line                     symbols equal to the model
one lane 4 × ``ELASTIC_DEPTH`` + 40 and + 80   at least two overflows counted, every held lane counting (the three
symbols late, at each depth                    early lanes, or the late lane where its BS lies nearer the next
                                               line's BS of the others), ``elastic_overflow`` set, and any
                                               aligned symbols equal to the model
lane 3 late by 4 × (``ELASTIC_DEPTH`` − 4)     every stretch of alignment equal to the model, no failed BS
+ 8 and + 11 symbols at depths 8, 16 and 24,   check, ``MSA_ERRORS`` at 0, no more restarts out of alignment
an SR on every line, pixels from symbol 18     than overflows counted, and at least one overflow counted over
of each active line                            the case
short lines, no skew, lane phases wandering    as for the latest lane at 4 × (``ELASTIC_DEPTH`` − 4) symbols,
over a whole period, depth 16                  over about 24 alignments
=============================================  ==================================================================

The short-line case takes its line length per lane from
``SHORT_LINE_SYMBOLS``, 144 unless set, the minimum of Ports and Registers,
Line structure, at depth 16.

``make test-mutants`` applies each patch in ``tests/cases/mutants`` to a
scratch copy of ``rtl/``, builds the testbench on the copy and runs the
bench runs listed on the patch's ``Runs:`` line, or ``+test=frame_lock``,
which holds the rate steps, where the patch lists none. The clean RTL must
pass every listed run first, and the target fails on a mutant that passes
its runs. Four patches change the bounds of the tracker's rate-step
detection. The fifth, ``stream_parser_lone_lane``, turns one term of the
parser's three-of-four lane vote into lane 0 alone or lanes 1 and 3
together, and runs ``+test=stream_faults``. Each copy takes about eight
minutes to build on two cores, so the target runs outside continuous
integration. ``+test=tracker_rate``, which runs the same steps after its
own bring-up, was run by hand on the same builds.

==========================  ====================================  =================================  =================================
mutant                      change                                commit f853876                     commit 52ae562
==========================  ====================================  =================================  =================================
none                        clean RTL                             passes                             passes
``rate_lower_bound_kept``   lower bound never updated             fails at the 1% step down          fails at the 1% step down
``rate_upper_bound_new``    upper bound taken from the new Mvid   fails at the 1% step up            fails at the 1% step up
``rate_lower_bound_tight``  lower bound without its margin        passes                             fails at the 0.19% step down
``rate_upper_bound_tight``  upper bound without its margin        passes                             fails at the 0.19% step up
==========================  ====================================  =================================  =================================

Each row holds for both ``+test=frame_lock`` and ``+test=tracker_rate``.
The failures at a 1% step report an update 1,024 cycles after the last
instead of ``PLL_BASE`` off the period (for example ``Mvid step to 15430:
pll_freq 9638422 1024 cycles after the last update, expected PLL_BASE
9643750 off the update period``), and those at a 0.19% step an update 54
to 103 cycles after the last. On f853876 the target reported
``rate_lower_bound_tight`` as a survivor and failed, and
``rate_upper_bound_tight``, built by hand from its patch, passed both runs
too. The small step was then checked only from three frames after the
change, by which time a false restart was back on the period, and no small
step went down.

``stream_parser_lone_lane`` fails ``+test=stream_faults`` at the first pixel
of the frame that carries the stray control symbols (``pixel 0 of line 0,
frame 6: 000000fb0000, expected b401ff2ed3b9``), because it takes the BE on
lane 0 as the start of the active line. Each of the other three, sent alone
on a scratch copy of the testbench, also fails the run on that mutant. The
VB-ID flag restarts the output timing, the FE turns the rest of a fill into
pixel bytes, and the SS opens a packet that the next BS closes, which is
counted in ``PKT_COUNT``.

On commit e2e0bd6 the target fails: ``rate_upper_bound_tight`` no longer
applies to ``rtl/mn_tracker.sv`` (``1 out of 1 hunk FAILED``), because its
context line still reads ``divide_done && divisor != 24'd0``. The other
four patches apply and are caught, and the clean RTL passes
``+test=frame_lock`` and ``+test=stream_faults``.

``+test=packet_count_limit`` runs outside the sign-off list because it is
long. It sends 65,600 header-only packets in the vertical blanking of a
40-line frame while the ring is read empty, and ``PKT_COUNT`` must then read
0000_FFFFh, stored records saturated and no overflow. ``make test-long``
builds the testbench and runs it. On commit 59c7c82 the build took about
five minutes and the run simulated 2.0 ms in 18 s.

Two more simulations belong to sign-off: a shift through every one of the
eight chains on the stitched netlist, and a short four-state simulation of
the RTL with Icarus in which no control output is unknown after reset.

``make check-scan`` holds the stitched database to the scan rules: eight
chains that reach from ``test_si[k]`` to ``test_so[k]`` and hold every scan
flip-flop, each within 10% of the mean length, a lockup latch open on the
low phase of the launching tree at every change of clock tree, a last
flip-flop that is no synchronizer stage and lies within 1,100 µm of its
``test_so`` pin, and a functional output delay on each ``test_so`` against
the clock of that flip-flop. The same target removes one lockup latch from
a copy of the database and must see the check fail on it.

Concurrent requests
-------------------

Each case of Ports and Registers, section Concurrent requests, is checked
where the table names a run. ``make test`` includes a unit test of
``apb_regs`` that drives both requests onto one ``aclk`` edge, which the
top-level testbench cannot place, and a copy of ``apb_regs`` in which the
clearing write beats the event must fail it.

=====================================================  ==========================================================
case                                                   checked by
=====================================================  ==========================================================
clearing write and event on one edge                   ``make test`` (``apb_regs``)                              
``IRQ_ENABLE`` write and event on one edge             ``make test`` (``apb_regs``)
two writes to one setting closer than one transfer     ``+test=registers`` (two ``PLL_BASE`` writes back to back)
``PLL_BASE`` or ``LOOP_SHIFT`` written while tracking  ``+test=frame_lock`` (``PLL_BASE``), ``+test=tracker`` (``LOOP_SHIFT``)
``scramble_en`` changed while a stream runs            ``+test=stream_faults``
``video_enable`` cleared during a frame                ``+test=irq``
setting written while its destination is in reset      ``+test=stream_faults`` (lane 2)
setting written as its destination leaves reset        ``+test=stream_faults`` (lane 1)
counter read while it changes                          ``+test=counters`` (reads while 1,000 errors arrive)
MSA arriving while the MSA registers are read          none (Known gaps)
``PKT_READ_PTR`` written while a record is written     ``+test=packets`` (five times swept across the record)
``PKT_MEM`` read while the store writes                ``+test=packets`` (an unread record read back meanwhile)
SDP into a full staging FIFO                           ``+test=packets``
record that would overwrite unread words               ``+test=packets``
SDP whose SE never arrives                             ``+test=packets`` (SE left out in blanking)
line-buffer read and write of one word                 ``+test=workload`` (pixels bit-exact)
vertical blanking start during an output frame         ``+test=frame_lock``, ``+test=tracker``
domain down during the access phase of a read          ``make test`` (``apb_regs``), ``+test=reset_phases``
link down during a ``PKT_READ_PTR`` write              ``make test`` (``apb_regs``)
``apb_presetn`` during a transfer                      ``make test`` (``apb_regs``)
access in the first cycle after a reset                ``+test=resets_alone``, ``+test=reset_phases``
resets released in any order                           ``+test=resets_together``, ``+test=reset_phases``
=====================================================  ==========================================================

Known gaps
----------

The following weaknesses are known and not yet covered or fixed.

- ``+test=tracker`` pulls in only the slow start offset of 1%, the
  overflow side of the line buffer, in frames of 40 lines. The fast side,
  the sizing-case frame of 1,235 lines and offsets above 1% (where the
  line buffer overflows from about 1.6%) are covered only by the reference
  model's pull-in command. A run at 2% would show the overflow counted and
  the pixels bit-exact again after the pull-in, but it would add about 20 s
  to the bench.
- The window check ends 2.13 ms after the first update, so "every window
  from t_lock on" is checked over ten windows only. In the testbench's
  short frames the window mean reaches 46 ppm (the reference model gives
  the same), so the margin of that check is 4 ppm.
- The testbench's PLL model settles on a new word at once. A PLL that takes
  up to three updates is covered only by the reference model's ``--delay``
  option and the margins in the block specification, section Tracker loop.
- Once locked, ``pll_freq`` steps by about 1,024 LSB (106 ppm) around its
  mean with the reset gains, because the error moves in steps of two pixel
  times. No run checks what the video PLL or the panel make of that step.
- The testbench toggles ``pclk`` after half its period rounded to 1 ps, so
  its ``pclk`` can be up to about 77 ppm off the word that the PLL model
  takes. The loop corrects the real clock, so a mean of the words can
  differ from the mean of ``pclk`` by up to about 20 ppm. The window
  figures of the block specification, section Pull-in, come from a
  simulation whose edges follow the exact word, which the testbench does
  not have.
- Each elastic-buffer entry keeps the lap in which it was written, and the
  lap check at the read pointer is one flop, so an entry that a held lane
  overwrites before it is read is counted as an overflow two ``lclk``
  cycles after the check sees it. The overwritten word can be popped in
  that time, and the restart drops it before it reaches the aligned
  vector. ``make test`` compares every aligned word with the model for a
  lane 12 and 15 symbols beyond the skew tolerance at depths 8, 16 and 24,
  and ``+test=bs_errors`` checks the counts at 15 beyond and depth 16.
  Between the tolerance and 12 symbols beyond it only 4 beyond is run (16,
  48 and 80 symbols, with still lane phases). An entry
  that the writer changes within the capture aperture of the ``lclk`` edge
  at which it is read can be counted or not, which simulation cannot show.
- Sign-off's mutation check at commit 48305d1 caught 30 of 30 mutants and
  19 of 20 control mutants. The survivor holds the condition of the
  tracker's digit shift (``filter_add`` in ``mn_tracker``) at 1, so
  ``filter_a`` and ``filter_b`` also shift in the filter's last stage and
  between updates. Both are read only through the digit sum, which is used
  only in adding cycles, and every update loads both before its first add,
  so no testbench can tell the mutant from the design. This was found by
  reading the RTL, and no proof was run.
- The overflow case 4 × 24 + 80 = 176 symbols late at depth 24 lies just
  past half of its 350-symbol line, so the search pairs lane 3 with either
  line of the other lanes, and the held set changes from window to window.
  The case accepts either set; a longer line for that case would make it
  one. ``rx_link_tb`` still reads the aligned words from inside the design.
  A check that the late lane itself is never held where it is the nearer
  BS is not run.
- A frame written before the first output frame start that is longer than
  512 words overflows the line buffer and is counted, which sets
  ``line_buffer_error`` at start-up. A single vertical blanking line after
  an overflow, and a frame end address that reaches ``pclk`` in exactly the
  cycle of the next frame's first read, are not run.
- One-line frames are run only from all resets, with ``pclk`` at the
  stream's rate and at the default ``ELASTIC_DEPTH`` of 16. A change to a
  one-line timing by an MSA, a ``pclk`` off the stream's rate and depth 24
  are not run with them. A line buffer that keeps every frame end address
  that arrives in the discard window, not only one that lies within the
  synchronized write pointer, passes all twelve runs at commit 9e24b1e,
  because in every run the next frame's end address replaces the kept one
  before the next output vertical blanking.
- When an MSA changes ``Htotal`` to a shorter line, the frame lock that
  places the next output frame cuts the running frame's last active lines,
  because the input's lines are already the shorter ones.
  ``+test=frame_lock`` accepts that cut.
- An MSA with Nvid = 0 that arrives within 26 ``lclk`` cycles of one with a
  nonzero Nvid cancels that ratio's division. With one MSA a frame this
  cannot happen, and no run makes it.
- No run uses a ``pclk`` below 77 MHz. The answer times, snapshot ages and
  reset sequences at 10 MHz in Ports and Registers are counted from the RTL
  and were simulated outside the testbench.
- A refresh-rate switch of about 20% is run only as a 1% step. The step
  detection does not depend on the size, but the pull-in after it starts
  from ``PLL_BASE`` and so from the controller's write, which no run makes
  late.
- A ``LOOP_SHIFT`` write landing inside the 16 cycles of one update is not
  aimed at, so taking both shifts with the error sample is shown only by
  reading the RTL. A reset of one domain during the pull-in is run only as
  the lane reset above.
- A garbled MSA after realignment (lane data taken before its first SR) is
  a ratio step above 1/256, so the tracker restarts from ``PLL_BASE`` and
  restarts again at the next good MSA. ``+test=tracker`` avoids it by
  sending SR until three lines after the lane reset ends.
- Two mutants of the tracker's rate-step bounds (the lower bound never
  updated, the upper bound taken from the new Mvid) survived the draw at
  commit 60fadd3, which tested upward steps only. ``make test-mutants``
  showed both caught by the rate steps of ``+test=frame_lock`` on commit
  52ae562, and the same patches applied to commit f853876 showed them
  caught there as well (Own tests). The run on f853876 also let through a lower
  and an upper bound without the 1/256 margin, which the rate steps now
  catch with a 0.19% step down and a check of every update from each small
  step on. These four mutants run only in ``make test-mutants``, outside
  continuous integration, and the sign-off mutant check was not run on
  commit 52ae562.
- The twelve sign-off runs took 43 s of wall time together at commit
  52ae562 (``signoff run signoff/edp_rx.toml --only lock,design,bench``,
  on a machine with a load average near 10), over the 40 s above which the
  bench check notes that gate simulation and mutants slow down.
  ``+test=tracker`` alone took 21 s and ``+test=frame_lock`` 2.6 s. The
  second small step and the shorter first one together add 11 µs of
  simulated time to ``+test=frame_lock`` (331 µs against 320 µs at commit
  f853876). The total at f853876 was not measured. At commit 9e24b1e the
  bench check gave 23.1 s of simulation for the twelve runs together
  (``-j 3``, load average 4 to 7), with ``+test=resets_together`` at 2.9 s
  for 971 µs simulated, 306 µs of them the one-line frames.
- The BS latency bound is derived by counting registers in the block
  specification, section BS latency, and the sampled worst case holds one
  ``lclk`` cycle more than that count without metastability. The cycle is
  not yet placed, so the bound is stated with it added.
- The shift enable of the tracker's filter operand held at 1 survives the
  testbench at commit 2961555. It lets the operand shift in idle cycles
  too. The operand is loaded again before every sum, so no output can
  change and no run can show it, but the sign-off proof did not decide
  that.
- The MSA sequence counter in the top without its reset has no effect at
  the ports in functional mode, because every reset that clears it also
  clears its ``aclk`` copy and only its steps are seen. Only
  ``+test=registers`` in test mode, where ``link_rst_n`` alone leaves the
  ``aclk`` copy up, tells the two apart.
- The saturation constant of the packet count shows only after 65,503
  stored records, so only ``+test=packet_count_limit`` outside the sign-off
  runs checks it, and the sign-off mutant check cannot see it.
- No run reads the MSA registers while a new MSA arrives.
- The deskew overwrite of a waiting lane's oldest word (``lane_valid`` held
  high) shows in only two of the twelve frames of ``+test=bs_errors``,
  because it needs one buffer slot and BS position. A change of RTL timing
  can move it out of sight of the run.
- An MSA with a fault confined to lane 3 (Nvid and MISC) or to the bytes
  after Mvid on one lane is still taken, because those fields have one copy
  only. No run counts 65,535 dropped MSAs.
- Header-only packets sent back to back beyond the accepted burst can
  bring more record ends than the one-per-cycle drain takes, and such a
  packet is counted in ``PKT_OVERFLOWS`` without a record. The packets run
  accepts that and prints how many packets lost their record.
- No run overflows the line buffer, saturates ``PHASE_ERROR`` at 7FFFh or
  the tracker's integral, or counts 65,535 packet overflows, and only
  ``+test=packet_count_limit`` counts 65,535 stored packets. The first
  needs ``pclk`` stopped for about seven frames of the short format, the
  second more than 16,384 ``pclk`` cycles of prediction ahead of the
  output, and the rest far longer runs. No run saturates a gained error at
  26 bits either, which needs a shift of 11 or more with a large error
  while tracking.
- In test mode only ``pix_de`` and the frame count are checked, not the
  pixel data.
- The lane chains start in their lanes, so ``test_si[0]`` to
  ``test_si[3]`` drive 0.9 to 3.9 mm of scan-in wire from the east edge.
  Shift timing of those nets and of the lockup latches has been judged
  only with ideal clocks, not on a built ``test_clk`` tree.
- The grant ``pop_enable`` from the deskew to each lane's read register is
  combinational and crosses the die. Placed timing meets it, but routed
  timing is not yet measured.

Sign-off
--------

The ``signoff`` command, configured in ``signoff/edp_rx.toml`` with the
locked limits, checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, setup and hold in ``func`` and
``shift`` at the slow and fast corners with extracted parasitics and 5%
OCV, port budgets and skew at the port registers, slew, capacitance and
fanout, placement, routing, antennas, the power grid and static IR drop,
and DRC and LVS. The project's own scripts measure the rest: utilization,
skew and insertion delay per domain with the shift spread of ``test_clk``,
the Gray bus delay and spread, the BS latency, the scan shift and the
four-state reset simulation. Continuous integration runs the lock, design
and bench checks with mutants, and the flow through global placement.

Results of every run are recorded in the runs table.

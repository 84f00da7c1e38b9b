edp_rx design review
====================

The block plan was reviewed against the requirements before design work
began. Each finding below was shown with a failing case, and the plan was
fixed before the RTL was written. Rows R1 to R16 come from that review,
rows S1 to S5 are faults found later by working cases through the plan as
first written. Rows S6 to S9 are faults found after RTL freeze, each fixed
in the RTL with a test: S6 to S8 in function and S9 in the tracker's loop,
which simulation and the routed layout showed. Row S10 holds the failing
cases that an independent review of the plan sections on the tracker found
in them. Rows S11 to S17 are faults of the released RTL that simulation at
the ports showed, each fixed in the RTL with a test that fails without the
fix. Rows L1 to L37 are faults of the layout, the flow and the own checks
that the runs from f1 to l25 and the trials between them showed. Every fix of a function fault is part of the block
specification and of Ports and Registers.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The BS latency was counted with one lane-clock stage where the lane path had three, and the four lanes leave their synchronizers in different link cycles. Recounted, a BS took 11.8 to 12.8 ``lclk`` against 12.
     - high
     - Decode and descramble feed the entry directly and the Gray pointer is loaded on the write edge. A three-entry buffer per lane at the deskew input pairs the lanes. The budget is 9.4 ``lclk``.
     - Own test of the capture-to-aligned-vector latency with 8 symbols of skew, lane clocks 0.5% slow and staggered lane phases, at ``ELASTIC_DEPTH`` 8, 16 and 24
   * - R2
     - A frame started as soon as one line was buffered, but VSYNC and the back porch come 32 lines before line 0, so the writer laps the reader during line 2 or the frame has no vertical sync.
     - high
     - The start of vertical blanking crosses to ``pclk`` by toggle and the output's vertical blanking starts one line after the input's. The gearbox writes from the first active line.
     - ``+test=frame_lock``, ``+test=workload``
   * - R3
     - The prediction counted pixel times with blanking but the delivered count only DE-high pixels, so the loop settled with ``pclk`` near 85.8 MHz, above 77 MHz, and emptied the line buffer.
     - high
     - Both counts are pixel times, the delivered one a pair per ``pclk``, started at the same output frame start.
     - ``+test=tracker``
   * - R4
     - A packet arrives at four words per aligned cycle and the packet memory takes one word per clock, so back-to-back packets lost words.
     - medium
     - A 16-word staging FIFO, an accepted burst stated in Ports and Registers, and an overflow counter.
     - ``+test=packets``
   * - R5
     - Toggle transfers merged events closer than about three lane clocks, and a reset of one side left a toggle at 1 against 0, giving a phantom error and an interrupt.
     - medium
     - Counters live in their source domain, saturate, and reach ``aclk`` as held snapshots by request and acknowledge. Both sides are reset as a unit and the ``aclk`` copy loads the source value.
     - ``+test=counters``
   * - R6
     - At ``ELASTIC_DEPTH`` 12, 20 or 24 a plain Gray count wraps with several bits changing, and a delivered count stepping by two pixels changes two bits a step.
     - high
     - The pointer runs over the middle 2 × depth codes of the next larger reflected Gray code, and the delivered count steps by one pair.
     - Own test with the one-bit assertion on every Gray bus at ``ELASTIC_DEPTH`` 8, 16 and 24
   * - R7
     - One corrupted BS made the deskew hold the other three lanes, which overflowed within about 12 lane clocks and realigned on stale pointers. A lane in reset stalled the others without end.
     - high
     - Once aligned the lanes run in lock step, a missing BS is counted and ignored, and the search restarts only after two failed checks in a row or an overflow. A lane that is down is waited for while the others are drained.
     - ``+test=bs_errors``
   * - R8
     - A reset cleared the far side of a crossing asynchronously, under logic that keeps running, and an APB read could complete from a mailbox in reset.
     - medium
     - A foreign reset enters each side through that side's synchronizer, readers are reset with writers, and an APB access to a unit in reset ends with ``apb_pslverr`` and zero data.
     - ``+test=resets_alone``, ``+test=reset_phases``
   * - R9
     - The limit of 72,000 cells lets a synthesized netlist of 108,000 cells pass the size check.
     - medium
     - None. The size check bounds the synthesized count, which synthesis settings alone move by half. The planned size of about 36,000 placed cells is reached through ``ELASTIC_DEPTH`` and reported against 36,000.
     - Placed cell count in the runs table from every placement
   * - R10
     - ``irq`` is on ``lclk`` while its status and enables are on ``aclk``, and the plan had no such crossing, so ``irq`` could stay high after a clear.
     - medium
     - The crossing is listed, and ``irq`` falls two to three ``lclk`` cycles after a clearing write completes.
     - ``+test=irq``
   * - R11
     - With ``test_clk`` through seven root muxes, port registers in shift spread by about 3 ns against 0.8 ns, and functional crossings become same-clock hold paths whose repair pads the Gray bits.
     - high
     - The ``test_clk`` branches are padded to within 0.4 ns at the slow corner, the shift constraints state that D is not captured while ``test_se`` is high, and functional inputs are constant in shift.
     - Sign-off timing in ``shift``, the shift spread from the skew script, and the Gray bus report showing no hold padding on Gray bits
   * - R12
     - Flat synthesis and placement of 36,000 cells with mutants exceed the 20-minute aim of continuous integration.
     - medium
     - Continuous integration runs plain global placement with mutants beside it and records its time. If it stays well over, ``rx_lane`` is hardened, with its own review.
     - CI time in the runs table
   * - R13
     - The ``lclk`` logic budget left out 0.8 ns of skew and the OCV on the clock paths, about 1 ns.
     - medium
     - The budget is 9.4 ns, seven full-adder or mux4 levels with wire.
     - Placed slow-corner timing within 5% of each period
   * - R14
     - The 0.04 ns slew limit on 152 SRAM address and mask pins is met by no kit cell at the slow corner and stops repair.
     - medium
     - A run-time copy of the views without the limit, 0.1 ns in the SDC, a buffer beside each pin, and the pins listed as macro pin exceptions with that reason.
     - Sign-off electrical check
   * - R15
     - The packet memory, 397.5 µm tall, did not fit the 300 µm south band.
     - low
     - It sits at the east end below the SRAM row, where the bands give about 560 µm.
     - Floorplan check script
   * - R16
     - Read address bits 7 and 8 of port 1 are on the SRAM's south face.
     - low
     - The ``pclk`` read address runs down the read channels, as noted in the floorplan.
     - Global route overflow at the channels
   * - S1
     - The line-buffer FIFO was never realigned to the frame, so a hidden FS, whose fill bytes are taken as pixels, shifts every later line.
     - high
     - In the output's vertical blanking the read address jumps to the write address recorded at the input's vertical blanking start. The gearbox lane assemblers start every line empty.
     - ``+test=stream_faults`` with a hidden FS, pixels bit-exact from the next frame
   * - S2
     - The aligned BS check compared only the aligned cycle, so a lane misaligned by one symbol was never detected.
     - high
     - The check compares the symbol time too, and two failed checks in a row restart the search.
     - ``+test=bs_errors`` slipping one lane by one symbol, realignment required within two lines
   * - S3
     - Link words lost during a realignment became a lasting phase error of the PLL loop.
     - medium
     - The loop filter is frozen while alignment is lost, and the comparison restarts at the next output frame start from a newly captured base, without clearing the Gray counter.
     - ``+test=tracker`` with one lane reset in mid-traffic, ``pll_freq`` returning near its value before
   * - S4
     - A setting was lost or inconsistent after a reset of one domain alone.
     - medium
     - The ``aclk`` settings are kept through the other domains' resets, and continuous request and acknowledge transfers deliver the current values after either side leaves reset, before the destination uses them.
     - ``+test=resets_alone``, changing a setting, resetting the destination domain alone and checking that the setting is applied
   * - S5
     - A Gray pointer was cleared before its reader was in reset, so the reader saw it jump to zero.
     - high
     - Gray source registers have no asynchronous reset and are cleared synchronously once the reader's reset is seen asserted. That sequence is included in the 1.0 µs minimum reset length.
     - Own test with the Gray one-bit assertions, ``+test=resets_alone``, ``+test=resets_together``, ``+test=reset_phases``
   * - S6
     - A reset of ``pix_rst_n`` alone clears the gearbox and line-buffer counts inside the link status transfer, whose ``aclk`` side stays up. The drop of ``VIDEO_ERRORS`` to 0 was seen as a change and set ``line_buffer_error`` with no fault.
     - medium
     - ``line_buffer_error`` is set only when ``VIDEO_ERRORS`` changes to a value other than 0. The counts saturate and clear only with their reset, so every fault still sets it. The reset can also end in the middle of a line, so the gearbox counts no line error for the partial line before its first line start after a reset.
     - ``+test=resets_alone``, ``pix_rst_n`` alone after a gearbox line error, then a second line error
   * - S7
     - A packet whose SE was lost to a realignment stayed open in the packet store until the next SS, was then discarded without a count, and its loss was seen nowhere.
     - medium
     - The parser passes an aborted record end when a packet is closed by a BS, a BE or an SS. The store drops the record whole, keeps ``PKT_WRITE_PTR`` and counts it once in ``PKT_OVERFLOWS``.
     - ``+test=packets``, a lane reset in the middle of a 200-word packet, and packets closed by the next SS at each symbol time
   * - S8
     - An MSA with one garbled lane was taken, and Mvid was read from lane 0 alone, so a bit error on lane 0 changed the ratio of the tracker and an error on lanes 1 or 2 changed the output timing.
     - medium
     - The three copies of Mvid on lanes 0 to 2 are compared, and an MSA whose copies differ is dropped and counted in the new ``MSA_ERRORS``. A fault on lane 3 alone is still taken.
     - ``+test=stream_faults``, an MSA with each of lanes 0 to 2 garbled
   * - S9
     - The loop filter corrected a frequency offset far too slowly: with ``pclk`` 0.3% off the M/N rate, ``pll_freq`` moved only to 0.28% off in 2.8 ms, while the 32 spare line-buffer words hold a drift of about 87 ppm over a frame. The comparison also reloaded the prediction at every frame start two ``lclk`` cycles after the delivered count, so the error began each frame near −4 pixel times, and each MSA dropped the prediction of one aligned cycle. The routed worst ``lclk`` path was in the filter as well, ``u_tracker.filter_a[0]`` to ``filter_sum[26]``, −1.885 ns of setup slack at the slow corner, a 27-bit carry chain in one cycle.
     - high
     - A pull-in of ±0.5% within 1.5 ms is specified and derived against the spare words. The gains are powers of two set by ``LOOP_SHIFT`` as left shifts, 512 and 16 at reset, for a loop of 712 Hz with damping 0.92. Both counts run on, the error is measured from a reference taken at each frame start, and a new ratio keeps the step of its aligned cycle. The filter forms its 28-bit sums in four 7-bit digits on one shared adder.
     - ``+test=tracker`` starting ``pclk`` 0.5% slow, the reference model's pull-in self-test in both signs, and the routed timing of the next layout run
   * - S10
     - The pull-in time was met only by the start of the first passing 40-update window, whose end came at 1.60 ms (±0.5%) and 1.74 ms (±1%) against 1.5 ms, and one early window passed only because the overshoot averaged out. A loss of alignment left the error counting delivered pixels against a stopped prediction. The seed of the word was not stated. A new MSA with a ratio about 20% away (a refresh-rate switch) gave an error peak near 2,700 pixel times against 224. Medium and low: the ±0.5% was not derived and the requirements' own case sat on its edge, behaviour beyond it was missing, the line-buffer margins could not be derived from the section, resets and gain writes during the pull-in, gain ranges and saturations, lowering one gain alone halved the damping, and the locked bounds, PLL delay and signs were left open.
     - high (four), medium (six), low (three)
     - The requirement is ±1.0% with every window ending 2.0 ms or more after the first update within 50 ppm of the predicted rate (1.74 ms in the model, 0.26 ms to spare), and the offset is derived from its sources (0.77%). The filter holds on a loss of alignment and resumes only after a reference taken at an output frame start, as the RTL already did. The seed is ``PLL_BASE``, added at every update. A ratio more than 1/256 away now loads ``PLL_BASE``, clears the integral and restarts tracking at the next output frame start (RTL change). Both shifts are taken with the error sample and shifts above 12 act as 12 (RTL change). The plan now states the resets, saturations, planned fill and both margins, the behaviour above the range, the locked bounds, a PLL settling limit of three updates and the rule of lowering ``loop_shift_i`` by two per step of ``loop_shift_p``. Left open: the fast side, offsets above 1% and PLL delay are shown in the reference model only (verification plan, Known gaps).
     - ``+test=tracker`` (1% slow start, alignment lost at the error peak, the window check from 2.0 ms, words in lock, ``LOOP_SHIFT`` 0F0Fh), the rate steps of ``+test=frame_lock`` (Mvid steps of 0.19% and of 1%, each up and down) with ``make test-mutants``, the reference model's pull-in self-test at ±0.5% and ±1%
   * - S11
     - A lane that had found its BS waited at most 8 ``lclk`` cycles (27 symbol times) for the others, whatever ``ELASTIC_DEPTH``, and the search then started over. Lanes skewed by more than about 27 symbols never aligned, no lane was held long enough to overflow, and nothing was counted. Lines shorter than the window let the lanes align a line apart.
     - high
     - The search first pops every lane until no lane has taken a BS for a skip window longer than the tolerated skew, then holds each lane at its next BS until all four have one. Both windows follow ``ELASTIC_DEPTH``. An expired hold window, an elastic overflow or a lane going down restarts the search with a skip. Ports and Registers states the minimum line length, 8 × ``ELASTIC_DEPTH`` + 16 symbol times per lane.
     - ``make test``: skews up to 4 × (``ELASTIC_DEPTH`` − 4) symbols at depths 8, 16 and 24 across link resets, a lane 4 × ``ELASTIC_DEPTH`` + 40 and + 80 symbols late that must overflow, and 144-symbol lines at depth 16; ``+test=bs_errors`` with 48 symbols of skew across a link reset
   * - S12
     - The timing generator took every attribute transfer at once, so an MSA that reached the pixel side during an output frame changed the sync polarity and width and the line length of the frame that was running.
     - high
     - The generator holds its attributes from each output frame start, and follows the latest ones only while it is stopped, so that the syncs take their inactive level before the first frame. The polarity is applied in the decode stage, in step with its sync.
     - ``+test=frame_lock``: ``Htotal`` 200 to 102 and 102 to 166 (``HSW`` 10 to 34, ``HSP`` 0 to 1), each sent in the third line of a vertical blanking
   * - S13
     - An MSA with Nvid = 0 ended its division with the ratio marked invalid and cleared the fraction accumulator, so ``pll_update`` stopped until an output frame start after a later MSA with a nonzero Nvid.
     - medium
     - A division by zero never signals done, so the ratio in use, the accumulator and the ratio step detector are kept. The MSA registers still show Nvid = 0.
     - ``+test=frame_lock``: one MSA with Nvid = 0, every update 1,024 ``lclk`` cycles after the one before
   * - S14
     - The discard at the output's vertical blanking stepped the read pointer one code per ``pclk`` until the buffer was empty. Up to 512 words need more cycles than a short blanking holds, and words of the next frame written meanwhile were discarded too, so the first frame after lost MSAs or an overflow was shifted.
     - high
     - The write side records its address at each vertical blanking start of the input and passes it to ``pclk`` through a ``cdc_handshake``. At the output's vertical blanking the read address jumps to it, and the Gray read pointer that the writer sees follows one code per ``pclk``.
     - ``+test=resets_together``: three, two and four frames without an MSA, the first frame shown bit-exact; ``+test=stream_faults``: one frame at a third of the stream's rate, the next frame bit-exact
   * - S15
     - In a frame of one active line (``Vheight`` = 1) the frame end address of that frame reached ``pclk`` while the discard window of the output's vertical blanking was still open, before the output's first read of the line, and the read address jumped past the frame's only line. Every frame's line was shown as zeros, with 20 underflows a frame and ``line_buffer_error`` set.
     - high
     - The jump is bounded by the write pointer seen at the output's vertical blanking, so it never passes words written after that instant. A frame end address beyond that pointer is kept for the next vertical blanking.
     - ``+test=resets_together``: one-line frames after all resets (160 pixels in 200 × 12 frames, 232 pixels in 272 × 6 frames), every pixel bit-exact with no underflow, and a hidden FS after which the next two frames must be bit-exact
   * - S16
     - The elastic buffer judged an overflow only on the read side, from a write pointer that lags the writer by up to three ``lclk`` cycles. A lane held 12 to 15 symbols beyond the skew tolerance had its oldest entry overwritten before the read side saw an occupancy above ``ELASTIC_DEPTH``, and the newer word was read in its place without a count.
     - high
     - Each entry stores the lap of the write pointer in which it was written. A readable entry whose lap differs from the reader's is an overflow, taken through one flop that feeds only the overflow flop, because the lap bit changes on the lane clock. The overflow is counted and restarts the search as before.
     - ``make test``: lane 3 late by 4 × (``ELASTIC_DEPTH`` − 4) + 8 and + 11 symbols at depths 8, 16 and 24, every stretch of alignment equal to the model and at least one overflow counted; ``+test=bs_errors``: lane 1 15 symbols beyond the tolerance across six link resets, no failed BS check and the held lanes counting an overflow
   * - S17
     - A line's last word and the VB-ID of the next line can reach the gearbox in one cycle, and the line buffer then took the frame end address before that cycle's write, so it pointed at the frame's last word. A discard landed on that word and kept it. After an output frame cut by the lock at a change from 184 × 2 to 88 × 1 pixels, the first 88 × 1 frame showed pixels 176 and 177 of the old frame's last line first and never showed its own pixels 80 to 87.
     - high
     - The frame end address is the write address after that cycle's write, so it lies past every word written up to and in the cycle of the blanking start.
     - ``+test=stream_faults``: four cuts from 184 × 2 to 88 × 1 frames, the last 184 × 2 frame ending on each symbol phase, the three 88 × 1 frames after each bit-exact with 88 pixels each; the RTL before the fix fails the cuts on two of the four phases
   * - L1
     - Placement repair and the clock tree estimated wires from the technology LEF, at 0.078 to 0.086 fF/um, while extraction of run f1 gave 0.166 to 0.208 fF/um. Every estimate was half the real load, and run f1 ended with 12,050 slew misses and setup at -2.625 ns.
     - high
     - One wire model fitted to the f1 extraction over all 39,257 nets serves every estimating stage, and repair splits every net longer than 800 um.
     - Trial w1 and trials x1 to x5, on estimated wires; no routed run yet
   * - L2
     - The lane chains ended in the west while their ``test_so`` pins sit on the east edge, and the scan stage repaired without a wire model. The 4.4 mm scan-out net of chain 0's last flop carried the worst path of run f1 (``stored[31]`` to ``read_word[31]`` of lane 0), and 7,434 antenna diodes went onto such nets.
     - high
     - The scan stage repairs with the wire model, balances the chains to 1,219 to 1,221 flops with a lockup latch at each change of tree, and ends each within 948 um of its pin.
     - Scan run k1, ``make check-scan`` and the scan shift simulation
   * - L3
     - The ``aclk`` sides of the lane handshakes lay along the whole south band, so the ``aclk`` tree spanned the die on a 3.77 mm trunk from one clkbuf_8, and the planted ``lclk`` and ``pclk`` trunks had no repeaters. Insertion at ss reached 5.2 to 5.6 ns against 3.5.
     - high
     - Planted clock wires are cut every 1,000 um by a clkbuf_16 (first every 1,100 um, then 2,000 um up to row L23), taps sit on a spine, the ``pclk`` channel has its own driver and the lane gates are fed directly. Holding every ``aclk`` register with the register block and the ``pclk`` side of each crossing with the pixel output met the limit on estimated wires but did not route (row L4), and is off by default.
     - Trials x1 to x5 and ts1500 and ts2000 on estimated wires, run l1
   * - L4
     - With the region changes of L3 and the deskew held at even distances from the lanes, the placement does not route: a short global route gives 5,602 overflows (run a1) against 169 for trial w1, which had the wire model alone.
     - high
     - The regions are off by default. The registers region is 311 x 528 um and took the 1,113 ``aclk`` registers of every crossing with their logic; without the deskew region the overflow halves (placement p1, 2,514), and without any region change it is 194 (p3). In their place the trunk repeaters stand 2,000 um apart, which brings the ``aclk`` tree over the die to 3.437 ns and ``lclk`` to 3.350 ns at ss on estimated wires (trial ts2000, from 4.056 and 3.587 at 1,100 um).
     - Trials x1 and x3, placements a1, p1 and p3 with their short global routes, trials ts1500 and ts2000, run l1
   * - L5
     - The one npc.2 marker of run f1, at (3844.30, 295.28), is a decap_12 abutting the west edge of an and2_0. The nitride poly cut of and2_0 steps up 0.16 um inside that edge, and the decap's band reaches the edge, which leaves a notch of 0.16 um against the rule's 0.27 um. Over every pair of the netlist's cells and the families that the flow adds, abutted in R0 and MY, markers come only with and2_0 (the five decaps and 18 logic cells) and with conb_1 (five logic cells).
     - medium
     - and2_0 is kept out of synthesis and of every repair (nine cells more after synthesis). conb_1 keeps its padding of one site, whose gap takes a fill_1 without npc.
     - ``scripts/npc_pairs.py`` (``doc/reports/npc_pairs.txt``, which holds the pair of f1's marker); the DRC of the next routed run, since run l1 still holds and2_0
   * - L6
     - Synthesis wrote its netlist to ``build/flow`` whatever the flow folder, and a run in another folder took that file as a stand-in without synthesising its own RTL. Placements a1, b1, p1 and p3, tree p3t and trials ts1500 and ts2000 therefore placed the netlist of the function changes without the tracker's redesign (36,877 cells after scan replacement, against 37,770).
     - medium
     - Synthesis writes to the folder of its run, and the netlist defaults to that folder's own.
     - Run l1, from synthesis in a clean checkout
   * - L7
     - The ECO round's repair_design took a probec_p_8 and a probe_p_8 as long-wire repeaters in run l1. Their met3 to met5 shapes were cut off from the supply grid and shorted to it, the scan walk stopped at one of them, and the abstract did not cover their met5. The dont_use pattern ``probe_*`` missed probec_p_8, and probe_p_8 was taken although it matched.
     - high
     - The pattern is ``probe*``, and the ECO swaps any probe cell that repair still takes for a buf_8 before legalization.
     - Both probe cells of l1's final database swapped by the same procedure; no full run yet, since l4's ECO repair did not run
   * - L8
     - Synthesis maps each constant to one shared conb_1, and in run l1 one cell drove the write masks of all seven SRAMs and 63 other loads over the die, at 7.978 ns of slew at ss against 0.1 ns at the SRAM pins.
     - high
     - Placement gives each tie load its own conb_1 after global placement.
     - 82 ties legalized on l1's placed database; run l4, whose worst slew at ss is no longer at an SRAM pin
   * - L9
     - Global routing read no SDC, so the router found no clock net and the rule that keeps clock nets on met3 and met4 did nothing. In run l1, ``lclk`` skew grew from 0.661 ns on estimated wires to 1.428 ns extracted, and 87 clock pins missed the 150 ps slew at tt.
     - high
     - Global routing reads the libraries and the SDC, and finds 1,847 clock nets on l1's tree.
     - Trial grt_clk (no overflow in 3 minutes); run l4 (1,832 clock nets, 36 clock pins over 150 ps at tt, worst 196.1 ps)
   * - L10
     - Each lane's ``aclk`` registers (its settings, status and reset synchronizer) sat in its lane region, so the ``aclk`` spine crossed the die to lane 0 and the latest register came 3.659 ns after the port at ss on estimated wires (run l2).
     - high
     - The 188 lane ``aclk`` registers are held in the register block, and the crossing data carries the distance under its 10 ns bound.
     - Trial ae1 (2.841 ns on estimate, no overflow); run l4 (3.494 ns extracted, crossings pass)
   * - L11
     - A reroute on a routed database seemed to stall: the repair round and the ECO round of run l4 began at 38,657 and 40,031 markers and stalled near 18,000, as the repair round of l1 did. The cause is the retry after the router stopped on a pin without an access point (DRT-1231): the stopped router leaves the session's database without most of its wires, and the retry in the same session routed the whole layout again. The ECO's first attempt in l4 stood at 4,064 markers at 80% of its first pass, as l1's did, before it stopped.
     - high
     - A router that stops on such a pin ends its session; the nets of those pins go to a list, and a fresh session reroutes them from the start with the others (``flow/sessions.sh``, at most six sessions). Repair rounds stay off by default, and diodes go in only after the router in a session.
     - Run l5: the ECO's ``func`` round took three sessions and its passes went from 6,731 to 59 markers, and the ``shift`` round ended with no marker and no antenna net; sign-off finds routing, DRC, LVS and antennas clean
   * - L12
     - Extraction adds 0.42 to 0.66 ns to the planted trees' estimated insertion with the clock nets on met3 and met4 (run l4: ``lclk`` 3.293 to 3.955 ns, ``pclk`` 3.140 to 3.559 ns), so the tree stage's clock wire model is too kind and ``lclk`` and ``pclk`` miss 3.5 ns. Run l4's 1,846 extracted clock nets hold 287 mm of wire, 155 mm of it on met1 and met2, at 1.83 ohm/um on average (fitted per layer with the vias: 2.80, 2.44, 0.445 and 0.384 ohm/um on met1 to met4), against the model's 0.157 ohm/um. The east half of the ``lclk`` spine is one net of 3.5 mm with 11 taps (2,321 ohm, 0.693 pF extracted), and its far tap takes 1.14 ns against 0.61 ns estimated.
     - medium
     - With the clock resistance set to 1.0 ohm/um for trials (commit 72e6b7c) the estimate of l4's tree gives ``lclk`` 3.795, ``pclk`` 3.579 and ``aclk`` 3.160 ns against 3.955, 3.559 and 3.494 extracted. A tree built at that resistance halves the ``lclk`` skew (trial c0, 0.394 ns) but not its insertion (3.935 ns), and repeaters every 800 um make it later (trial c1, 4.121 ns). H-trees of clkbuf_16 repeaters (trials ht1 and ht2) made every tap 1.1 ns later. Read at 1.83 ohm/um, l4's tree shows its extracted ``lclk`` skew (1.093 against 1.082 ns) and c0's tree 0.696 ns, so after release 1.1 the wire model takes 1.83 ohm/um for clock nets; insertion stays limited by the mux2_2 at the root, the spine and three builder levels below each tap.
     - Run l4, own clock report on its extracted and estimated final database; trials c0, c1, ht1 and ht2; run l9, whose tree was balanced at 1.83 ohm/um (``lclk`` skew 0.307 ns estimated) and showed 1.047 ns on its extracted finished layout, the other way round: the one mean resistance does not serve the spines (row L18)
   * - L13
     - The register block's read multiplexer gathers every status bit of the link, the lanes and the pixel side at the block's west edge. In run l4 one 80 um tile there held 88 of its AOI gates, 249 antenna diodes and 237 nets from the west, with twice the global-route guides of its neighbours, and most of the routing markers. Holding the status handshakes' ``aclk`` registers in a widened register block (trial h1) moved the crowding west and raised the tiles with 200 or more met1 guides from 43 to 71.
     - low
     - The widening and the rule are not kept. Run l5 routes clean with the band as it is. A multiplexer per source group with a registered stage before the register block would bring 32 wires a group to it; that is an RTL change and was not made.
     - Trial h1; run l5
   * - L14
     - The ECO reads the extracted SPEF alone, so a net that its repair changes loses its parasitics and is timed on the wire load model, without its wire (``EST-0027``). A resize on the tracker's carry chain then seemed to gain 0.7 ns: the ``func`` round of run l5 expected +0.064 ns and sign-off found -0.655 ns, and the second round of run l6 expected +0.088 ns and sign-off found -0.411 ns. Its count of slew, load and fanout misses was optimistic in the same way (l5: 445 by its count).
     - high
     - After release 1.1, the ECO removes the fillers, opens the incremental global route and estimates every net on the fitted wire model before it reads the SPEF over them, so that a changed net is estimated again from its placement (an estimate after an edit leaves the estimator inconsistent, ``EST-0104``).
     - Run l7 (the first round on l5's finished layout): no ``EST-0027``, and the round's own count of misses fell to 230 from l5's 445 with the same repair; the sign-off figures of a routed run with the fix are not yet taken
   * - L15
     - The hand-off Liberty check failed six ``test_so`` rise arcs in shift at ss by 10.2 to 15.0 ps in runs l1 to l5. The check loaded the port in the block with the view's index point, while a timer reading the view adds the view's output pin capacitance (the port net's own 2.74 fF) to the load before it reads the table, so the block's driver saw 2.74 fF more than the table was read at.
     - medium
     - The check loads each output with the index point less the view's pin capacitance (``scripts/liberty_arcs.tcl``). The views were right: one placed in a parent with propagated clocks gives 8.49876 ns against the block's 8.49931 ns. The integration notes say that the chip must propagate the block's clocks, since the views carry the insertion as clock tree paths.
     - Run l5's hand-off: 408 of 408 arcs within 0.9 ps; run l6's hand-off checks pass; the slow view in place of the fast one still fails the check
   * - L16
     - The 36 clock pins over 150 ps at tt in runs l5 and l6 sat on four leaves of the tree builder that the long-leaf step skipped: it split only leaves of four or more loads whose pins were all ``CLK``, and these were a leaf of three registers across the packet SRAM (460 um) and three lane leaves that each held a scan lockup latch (250 to 300 um).
     - medium
     - After release 1.1, the step counts the lockup latches' ``GATE_N`` pins as registers, takes leaves of two loads or more and walks the leaves again until none is split.
     - Trials ll1 and ll2 on l4's scan database: clock pins over 0.25 ns at 1.83 ohm/um from 38 to 0, ``lclk`` insertion and skew unchanged; run l10 (the routed layout of l9's tree, commit cc40a4a): no clock pin over 150 ps at tt in sign-off
   * - L17
     - ``repair_design`` on extracted parasitics leaves two kinds of slew and capacitance misses. On run l9's finished layout (flow files of d67331d) it left 178 pins over a limit: 127 SRAM address and mask pins at about 0.2 ns against their 0.1 ns, each fed by a clkbuf_1 or clkbuf_2 that it had put in as a wire repeater, and nets whose extracted load is more than their driver takes, such as scan flops whose ``Q`` also feeds the next flop's ``SCD`` across a block (``u_hs_link_status.dst_data[253]_reg``, 0.186 pF).
     - medium
     - The second ECO round's ``func`` session runs an electrical repair on the extracted parasitics ahead of its timing repair (``flow/electrical.tcl``): each SRAM pin over its limit gets a buf_6 of its own beside it, and each other violating net's driver is sized up one step within its family, or gets a buf_8 after it at its largest, in up to three passes.
     - On l9's finished layout with its extracted parasitics: 178 pins to 0 on the timer's view, changed nets estimated. Run l10 (commit cc40a4a): slew misses at ss, tt and ff from l6's 297, 103 and 26 to 39, 0 and 0, capacitance at ss from 30 to 3; but the repair took six SRAM read data pins for inputs and put a buffer in front of them, which broke those nets (structure and equivalence fail). Commit 0b79454 buffers read data after the pin and stops on any net with two drivers or none; that check finds l10's 12 faults, and the corrected repair has not been through a routed run
   * - L18
     - The tree stage balances the spine taps with padding buffers on estimated wires, and the estimate of the spines is wrong. Run l9's tree (flow files of d67331d), balanced at 1.83 ohm/um, showed 0.307 ns of ``lclk`` skew on the estimate; on its extracted finished layout ``lclk`` spread from 3.145 to 4.193 ns at ss (1.047 ns) and ``pclk`` from 3.130 to 3.704 ns. The latest ``lclk`` taps were those beside the root, behind a clkdlybuf4s25_2 and up to three clkbuf_2 that the stage had put in, and the far taps without padding were early (3.458 ns). The spine nets are long and run on met3 and met4, whose resistance is below the mean of all clock nets that the wire model takes; global-route parasitics of the same tree show the extracted shape (``lclk`` skew 0.955 ns).
     - high
     - The second ECO round's ``func`` session balances the taps again on the extracted parasitics (``flow/clock_balance.tcl``): each padding buffer is swapped along a ladder of clkbuf_2 and clkdlybuf4s cells, which keeps the spine nets and their parasitics, and a pad fed from another pad may be taken out. A swap that arrives later is undone, since at the spine's slow edge a faster cell of the ladder can be slower. The tree stage itself is unchanged.
     - On l9's finished layout with its extracted parasitics: ``lclk`` 3.266 to 3.748 ns (0.483 ns) and ``pclk`` 3.184 to 3.412 ns (0.228 ns), setup unchanged. Run l10 (commit cc40a4a), own clock report: ``lclk`` skew 0.611 ns and ``pclk`` 0.231 ns meet their targets (l6: 1.084 and 0.442), insertion stays over 3.5 ns (``lclk`` 4.196, ``pclk`` 3.568, ``aclk`` 3.502), and the ``test_clk`` spread in shift rose from 0.380 to 1.123 ns, whose cause row L19 gives
   * - L19
     - The tree stage pads the ``test_clk`` branch ahead of each domain's clock mux on estimated wires, so that the domain means of ``test_clk`` arrival in shift lie within 0.15 ns. On run l11's extracted finished layout they spread over 0.912 ns (own clock report, ``rclk0`` 6.275 to ``rclk3`` 7.186 ns), where the tree stage had estimated 0.136 ns, so run l10's 1.123 ns came from the tree and not from its ECO.
     - high
     - The second ECO round's ``shift`` session swaps the ``test_clk`` padding cells along the ladder of row L18, with clkbuf_1 at its fast end, on the extracted parasitics and ahead of the hold repair (``flow/eco_shift.tcl``, commit 273e542).
     - On l11's finished layout with its ss parasitics: 8 cells swapped, the domain means without derates from 5.966 to 6.841 ns down to 5.966 to 6.315 ns. The routed result waits for the second ECO round of run l11
   * - L20
     - The scan stage ended chain 4 of run l11 1,726 µm from its ``test_so`` pin, against the 1,100 µm of the chain rules. The loop that orders chains 4 and 5 puts the northern half of a chain first, and the link registers dealt out beside the ports lay in that half. The chain rules ran only in ``make check-scan``, which no run used.
     - medium
     - The registers beside the ports follow the loop, ordered towards the port (commit 75ffd11), and ``make signoff`` runs the chain rules on the signed-off database as the own check ``scan_chains``, with the missing-lockup fault in ``make own-check-faults``.
     - Run l11's placement: every chain rule passes, chains of 1,289 to 1,290 flops. The fault check fails as it must (``chain 0 passes from rclk0 to lclk ... without a lockup latch``)
   * - L21
     - Run l11's final database broke three limits by small amounts. The tree builder had hung two registers on inner nets of the ``lclk`` tree, nets that drive further clock buffers (``u_clocks.g_lane[3].u_lane_rd_rst.g_foreign.g_bit[0].u_sync.stage[1]_reg`` on ``clknet_3_2__leaf_lclk_spine_tap_14_out``, 0.121 pF of wire), 272.4 ps of slew at tt against 150. The electrical repair took each pin to its limit on the parasitics of its session, so after rerouting three pins of one 600 µm net were over 1.5 ns by 0.25 ps and the packet SRAM's ``dout1[19]`` was at 29.71 fF against 27.56.
     - medium
     - The second ECO round moves every register clock pin on such a net to the nearest clock buffer on it that clocks registers (``clock_balance::sinks_to_leaves``), and the electrical repair works 10% under the slew limit and 25% under the SRAM read data limit, leaves clock nets to the tree, and counts against the real limits after (commits 79bff94, d5eb62b).
     - Run l12 (release 1.2): the two pins moved, no clock pin over 150 ps at tt (worst 135.65 ps), no slew miss at any corner; two SRAM read data pins stayed over their capacitance limit (28.47 fF at ss, 28.17 fF at tt, against 27.56), which the session's own check had not listed. Commit 31caae5 judges read data on ``report_net``, and run l13 (release 1.3) has no capacitance miss at any corner
   * - L22
     - The second ECO round's ``shift`` session swaps ``test_clk`` padding cells after its estimate of the parasitics, and in run l12's first start the hold repair then stopped with EST-0104. With that mended, the session swapped seven padding cells in place and rerouted nothing: eco.tcl reroutes nets whose pins changed or whose cells moved, and a swapped cell keeps its pins and its place, so 14 ``test_clk`` nets kept wires ending at the old master's pins and sign-off found them open.
     - high
     - The shift session estimates again and reads the SPEF once more after the swaps (commit e2ec644), and both sessions of the second round add the nets of every cell whose master changed to the nets to reroute (``flow/eco_touched.tcl``, commit d5eb62b). The first round runs eco.tcl alone and has neither.
     - Run l12: 222 nets of cells swapped in place rerouted in the ``func`` session and 12 in the ``shift`` session, no open net in sign-off
   * - L23
     - With trunk repeaters 2,000 um apart the east half of the ``lclk`` spine, about 1.9 mm with its 11 taps and balance buffers, was one net driven by one clkbuf_16. Its estimated slew at ss was 2.33 ns at the tree stage in every run from l11 on, and routed it carried 0.92 pF in run l15 (0.63 pF in run l11, which passed by its routing). The electrical repair leaves clock nets to the tree, so run l15's second ECO round kept 14 slew misses on clock nets.
     - high
     - Trunk repeaters stand 1,000 um apart. In trial ts1000 on run l15's scan database every planted clock net stays under 1.0 ns of estimated slew at ss, and the latest ``lclk`` register comes 0.20 ns earlier (4.106 against 4.310 ns), with ``lclk`` setup at +0.147 ns after the tree.
     - Trial ts1000; run l16's routed layout, extracted before the ECO: every planted clock net at 1.004 ns or less at ss and no clock-net pin over the limit (run l15: 26)
   * - L24
     - The tree builder moves the driver of each net that it is given towards the middle of that net's sinks. Every planted tap of the ``lclk``, ``pclk`` and ``aclk`` spines left its spine, by up to 280 um (32 taps in trial tf1's log), so that each spine, and not the tap, carried the wire out to the tap's tree: 0.43 and 0.59 pF on the two east ``lclk`` segments of run l16, extracted, where each clkbuf_16 took 0.74 and 1.07 ns at ss.
     - medium
     - Each planted tap goes back to its place on the spine after the builder, and the wire to the builder's first buffer loads the tap. In trial tf1 on run l16's scan database the latest ``lclk`` register comes 0.32 ns earlier on estimated wires at ss (3.784 against 4.106 ns), ``pclk`` 0.06 ns and ``aclk`` 0.09 ns, with ``lclk`` skew 0.683 ns, the same 125 clock pins over 150 ps at tt on the estimate, and ``lclk`` setup at +0.078 ns after the tree (l16: +0.147).
     - Trial tf1. Run l17, the first routed layout with the taps put back, was lost with its machine in its first ECO round; run l18 repeats it. On l18's finished layout the latest ``lclk`` register came 0.09 ns earlier than on l16's (4.274 against 4.363 ns without derates), and the taps' first builder buffers took slow edges, which row L27 mends
   * - L25
     - The second ECO round repairs slew and capacitance on the extracted parasitics of the first round's layout, 10% under the limits, and then reroutes 899 nets (run l16). Nothing judged the rerouted layout before sign-off, whose electrical check found one net of run l16 over its limits at ss in both modes: ``u_hs_link_status.dst_data[233]``, 1.503 ns of slew at its driver's Q against 1.498, up to 1.509 ns at a load against 1.5, and 163.3 fF against 163.
     - high
     - A patch round after the second one extracts its layout at the three corners and repairs only the pins over a limit within the same margins, by sizing up their drivers or buffering them at their largest, and reroutes those nets; with no pin over, it writes the layout again unchanged (``flow/eco_patch.tcl``).
     - Run l18: on the second round's layout, extracted, no pin over a limit and 63 within the margins; 10 drivers sized up or buffered and 3 SRAM outputs buffered, 35 nets rerouted clean; sign-off's electrical check on the patched layout passed (19 of 19)
   * - L26
     - The second ECO round's own figure of its result, which times the nets it reroutes on estimates, was optimistic: run l18's second round expected +0.012 ns of setup at ss, and sign-off's slack check found -0.099 ns on five endpoints of the tracker's ratio adder (``u_tracker.ratio_gap[0]_reg`` to ``u_tracker.fraction[8]_reg``) on the patched layout. Run l16's round expected +0.057 ns and sign-off found +0.022.
     - high
     - A closing round after the patch round extracts the patched layout at the three corners and repairs setup with a margin of 0.1 ns and hold with 0.03 ns in func, and hold in shift, after the patch round's slew and capacitance repair; the design repair does not run, nor, since it crashed there (signal 11), the repair's buffer removal (``flow/eco_close.tcl``).
     - Run l18: the round's extraction read -0.099 ns, as sign-off did; 3 cells sized up, 14 nets rerouted clean, and sign-off's slack check then found +0.128 ns of setup at ss and +0.034 ns of hold
   * - L27
     - Run l18's layout after the closing round failed two items of sign-off's clock check. 109 register clock pins were over 150 ps of slew at tt (185 ps worst), on six leaf nets of clkbuf_8 with 15 to 24 registers, whose inputs came at 0.26 to 0.64 ns from the first builder buffers below ``lclk`` spine taps 3 and 16 and ``aclk`` tap 5; back on the spine since row L24, a tap drives the wire out to its tree (0.32 pF on ``lclk_spine_tap_16``, a clkbuf_8). Whether the slow edges come from that alone was not traced. And the ``lclk`` registers that drive the ``pll_*`` outputs spread beyond 0.5 ns of their mean at ss (``u_tracker.pll_freq[22]_reg`` at 3.474 ns against 4.03, 8 of 32 over), from two taps 0.8 ns apart.
     - high
     - The closing round, ahead of its timing repair, sizes up the clock buffer that drives each register clock pin over 135 ps at tt, up to clkbuf_16, and the one above it only where pins stay over (up to three levels), and gives each group of at most three registers that drive output ports more than 0.35 ns before the latest of their clock a padding buffer of its own from the ladder of row L18 (``flow/clock_close.tcl``); its timing repair then mends what the moved clocks cost.
     - Run l18: 18 clock buffers sized up, no register clock pin over 135 ps at tt on the round's parasitics, 10 groups of ``lclk`` output registers padded (from 3.649 to 4.343 ns at ss before, 4.115 to 4.343 after), 26 hold buffers, setup +0.105 ns on the round's estimate; sign-off's clock check then failed on one padding buffer with six registers (232 ps at tt) and on port spread in ``lclk`` and ``aclk``, from registers that the three levels of sizing had made early. With the leaf buffers alone and three registers a buffer at most (commit 81cb3d7): 12 buffers sized up, 10 groups padded, and the recording sign-off run passed every check, clock-pin slew 134.44 ps worst at tt and port skew 0.425 ns worst (release 1.4)
   * - L28
     - Run l19's placement of the RTL with row S17's fix overflowed global routing 58 times (met3 45, met4 11), at the south-east corner of slice 5, because line-buffer control filled the channel between the packet memory and the row up to the core's east edge, which closes it. With that channel blocked, the next placement overflowed 63 times (met3 30, met2 15, met4 12, met1 6), at the north-west corner of the register block's region, where the status copies enter the read multiplexer, and on the slices' north edges. met3 and met4 keep back only 5% of their capacity, so nothing more could be freed there.
     - high
     - A soft blockage covers the channel between the packet memory and the row, as over the slice channels. Global routing keeps back 55% of met1 and 25% of met2, where it kept 60% and 30%, so that runs at the crowded corners can drop to the lower layers.
     - Run l19: trial g1 (0.60 and 0.20) left 29 overflows on met3 and met4; trial g2 and the run's own global route with 0.55 and 0.25 routed without overflow on 4.66 m of wire (4.86 m before), with met1 at 32% of the demand
   * - L29
     - Run l19's detailed routing stalled at the west edge of the register block's region (689 markers, 620 of them in one 100 um square). Global placement holds a group's cells inside its region's box: the read multiplexer, a member of the ``registers`` group because its fan-out reaches the register block alone, was drawn west by the status registers that feed it and rested on the box's west edge, with the free cells that feed it pressed against it from outside, and the regions are removed before legalization. The two densest 20 um bins of the die by signal pins lay there (167 and 153). Padding every cell in global placement (trial pl1) scaled the pile with the rest (180 pins in one bin).
     - high
     - After the regions are removed, a second global placement pass starts from the placement as it stands and runs to an overflow of 0.07 without them, so that density and wire length settle what the boxes pressed together (``flow/place.tcl``). It costs the chain rules and ``aclk`` latency: the lanes' ``aclk`` registers drift back west and the ``lclk`` registers nearest the scan pins lie further from them (row L30).
     - Trials pl1 to pl3; run l20 (pl3's placement): no bin of that corner among the densest of the die, 3.94 m of global wire against 4.66 m and 3,295 antenna diodes against 6,905, 15 markers after detailed routing in 2,497 s
   * - L30
     - The scan stage's repair ran without the flow's don't-use list, and on run l20's placement it buffered a 1.2 mm link of chain 7 (``u_pixel.lock_count[3]_reg`` to ``u_line_buffer.rd_data[118]_reg``) with a probe_p_8. The chain rules do not take that cell for a repeater, so the floorplan check on that tree database failed with chain 7 stopping there and 1,301 flops on no chain. The same placement ends chains 0 to 5 1,173 to 1,181 um and chain 6 1,709 um from their ``test_so`` pins, against the chain rules' 1,100 um.
     - medium
     - The scan stage reads the flow's don't-use list before its repair. The chain ends are not mended: the ``lclk`` registers nearest the east edge lie about 1,170 um from it after the second placement pass of row L29, and the chain rules stay unmet on run l20's layout (own check ``scan_chains``).
     - Run l20 (scan stage again at commit 8d521b5): no probe cell in the layout; chain ends as above
   * - L31
     - Run l20's first sign-off run failed its electrical check on one clock net: lane 0's clock mux (``u_clocks.u_mux_rclk0.u_cell``, mux2_2) beside the lane's clock pin drove the tree's root buffer ``rclk0_registers`` 1.5 mm away, where the second placement pass of row L29 had drawn lane 0's registers: 2.02 ns of slew and 255.4 fF at ss against 1.495 ns and 186.8 fF, in both modes. The ECO rounds' electrical repair leaves clock nets to the tree.
     - high
     - The closing round, ahead of its clock-pin slew repair, sizes up each driver of a clock net with a pin over a slew or capacitance limit on its session's parasitics, without margins, one step a round for up to three rounds: a clock mux up to mux2_8, a clock buffer up to clkbuf_16 (``flow/clock_close.tcl``).
     - Run l20's closing round again at 1a92002: three pins over, the mux sized to mux2_4, none over in the session; its sign-off run was cut off with the machine. Run l21 (the same layout): lane 0's clock mux passes the electrical check, and ``rclk0`` insertion fell from 4.592 to 3.726 ns at ss; the ``test_clk`` spread in shift rose from 0.288 to 1.039 ns, since ``test_clk`` passes the same mux (row L32)
   * - L32
     - The second placement pass of row L29 holds no unit's registers, and it drew lane 0's registers 1.2 mm east of the lane's clock pin, the ``lclk`` registers nearest the scan pins further from them and the lanes' ``aclk`` registers west (runs l20 and l21): insertion at ss on ``rclk0`` 4.592 ns (3.726 once its mux was sized) against 3.0 and 2.544 ns in release 1.4, chains ending 1,173 to 1,709 um from ``test_so`` against 1,100 um, and a ``test_clk`` spread in shift of 1.039 ns against 0.4.
     - high
     - The registers that the regions held (4,169: the lanes', and the register block's with the lanes' ``aclk`` registers) are fixed where the first pass put them during the second pass and free again for legalization and repair, so that the pass spreads the logic between them (``flow/place.tcl``). Holding the lane regions through the pass (trials pl4 and pl5) pressed each lane's logic into its box and cost 500 to 1,700 cells of repair.
     - Trial pl6 (commit 3af4f4f): lanes' register means 533 to 3,371 um (pins 398 to 3,398 um), chain ends 687 to 893 um, latest taps 2.57 to 3.82 ns on estimated wires, no pile at the read multiplexer's corner, global route 5.07 m without overflow, 42,068 cells; run l23 (the same placement, extracted): lane insertion at ss 2.595 to 3.007 ns, chain ends 687 to 893 um, ``test_clk`` spread in shift 0.639 ns
   * - L33
     - Run l21's sign-off run failed its electrical check on two SRAM address pins at ss in both modes, ``u_line_buffer.g_slice[3].u_sram.u_macro/addr0[7]`` at 0.1028 ns and ``g_slice[4]``'s ``addr0[8]`` at 0.1002 ns against the SDC's 0.1 ns slew limit on macro pins. The closing round's margin repair found two pins over within its margins in its second pass and acted on no driver of them, and the round ended with two pins over a slew or capacitance limit on its parasitics.
     - medium
     - The margin repair of the patch and closing rounds handed its pins to the driver sizing alone, which leaves SRAM inputs to the SRAM pin repair, and that repair did not run in those rounds; the margins lowered the cells' 1.5 ns limit but not the SRAM views' 0.1 ns. The margin repair now lists every SRAM address and write-mask pin whose worst slew is over 90% of 0.1 ns and gives it to the SRAM pin repair first, in up to two passes; that repair sizes a single-load buffer up to buf_6, a buf_6 within 20 um up one more step, and puts a buf_6 beside the pin for any other driver (``flow/electrical.tcl``).
     - Run l21, sign-off at 1a92002 (the fault); the placed database of run l23 on estimated wires: 123 pins over 90% before, none after two passes, no connectivity fault; run l23 (patch round: six pins buffered): sign-off's electrical check passes
   * - L34
     - Run l23's closing round took setup at ss from -0.262 to +0.007 ns on its session's parasitics, and its layout read -0.17 ns on the flow's own extraction and -0.212 ns in sign-off on ``apb_paddr[9]`` to ``u_regs.apb_prdata[12]_reg/D``, through an a222oi_1 (no larger size in the kit) at 1.05 ns of slew into four repeaters of a long wire. The round times the nets it changes on estimates from their placement.
     - high
     - A final ECO round after the closing round extracts the closing round's layout at three corners and, in func, puts a buf_4 beside each driver over 0.9 ns of slew without a larger size on a path under the 0.1 ns setup margin, then repairs timing with the margin, and hold in shift (``flow/eco_final.tcl``, stage ``eco-final``).
     - Run l23f (run l23's layout, final round at f9ad7d0): one driver buffered, setup +0.172 ns on the round's parasitics; sign-off's slack, electrical and clocks checks alone on its layout pass, setup +0.149 ns at ss
   * - L35
     - Run l23's sign-off run failed ``crossings``: the scan stage ended chain 7's ``pclk`` segment on ``u_clocks.u_pix_hs_p_rst.release_chain[0]_reg``, a reset synchronizer's first stage, and the lockup latch after it took its Q, a load that func's scan enable does not switch off, beside the second stage. The stage kept synchronizers off a chain's last flop only.
     - high
     - A segment that a lockup latch follows ends on the ordinary flop nearest its last one among its last 64 (``flow/scan.tcl``).
     - Run l24 (scan stage at 323b587 on l23's placement): chain 7's lockup latch beside ``u_hs_pixel_status.req_reg``, a crossing's source; sign-off's crossings check passes
   * - L36
     - Run l23's second ECO round balanced the ``test_clk`` branches in shift only to 5.612 to 6.226 ns at the clock muxes: the ``rclk0``, ``rclk1`` and ``pclk`` branches had no padding cell left to make slower and ``lclk``'s none to make faster, and the own clock report read a ``test_clk`` spread of the domain means in shift of 0.639 ns against 0.4 (release 1.4: 0.512).
     - medium
     - In the shift balance a clock mux that is early by more than 0.15 ns and has no slower padding step gets a new clkdlybuf4s25_2 on its ``test_clk`` input, which the later steps move along the ladder; the nets are estimated again before the insertion and the extraction read over them after (``flow/clock_balance.tcl``).
     - Run l23's second-round database with its extraction, the balance alone: mux means from 5.612 to 6.226 ns to 5.980 to 6.226 ns, hold in shift +0.066 ns; run l24: ``test_clk`` spread in shift 0.332 ns in the own clock report, SIGNOFF PASS
   * - L37
     - The kit's cell LEF gives the antenna diode's pin (sky130_fd_sc_hd__diode_2) an ANTENNAGATEAREA equal to its diffusion area, 0.4347 um2, and check_antennas and repair_antennas add it to the gate area of every gate that the diode protects. On the routed layout of commit 9c88ae6 (run a25) ``_27331_/A1``, a mux2_1 input of 0.126 um2 with eleven diodes at the end of 755 um of wire, read a met3 side-area ratio of 248 against 4,513, where its own gate gives 9,657; the layout of that commit built to GDS breaks the rule on 109 nets measured on the GDS, while the antenna check passed.
     - high
     - The flow reads a run-time copy of the cell LEF without the diode's gate area (``flow/cell_view.tcl``), which also gives 0.06 um2 to any input pin without a gate area (none in this kit). The database carries the masters, so sign-off's antenna check reads the same areas. The SRAM copies already give each input 0.06 um2.
     - Run a25's routed layout read with the copy: 147 nets over the ratio against 3 with the kit's LEF; run l25 (commit 1d4b097): 9,991 diodes and 635 jumpers at global routing against 5,739 diodes, no overflow

# edp_rx

edp_rx is the four-lane embedded DisplayPort receiver of a notebook timing
controller, built from RTL to layout in sky130 (sky130_fd_sc_hd and the
sky130_sram_macros) as one flat block. Four lane front ends decode and
descramble 40 bits per lane clock into elastic buffers. On the 80 MHz link
clock the lanes are aligned, the stream is parsed, secondary data packets
are stored in a 256 x 32 SRAM for the controller, and pixels are packed into
a two-line buffer of six 512 x 32 SRAMs. On the pixel clock the buffer is
read at the regenerated video timing, two pixels a clock, while an M/N
tracker steers the video PLL. The controller reaches the registers over APB.

![Placed floorplan](doc/images/floorplan.png)

The timing-driven placement of run l4 (flow of commit bdc3d13), which runs
l5 and l6 took as it stood, drawn by `scripts/floorplan_picture.tcl` in the place
stage: the six line-buffer SRAMs in a row, the packet SRAM at the east
end, the four lanes along the south edge above their pins, in lane order,
and the register block with the lanes' `aclk` registers west of the
packet SRAM.

![Placement of run l11](doc/images/floorplan_l11.png)

The timing-driven placement of run l11 (commit 75ffd11, the mended RTL),
which run l12 (release 1.2) took, drawn the same way in its place stage:
the same arrangement, with 41,675 cells at 46% utilization.

![Routed layout of release 1.3](doc/images/layout_l13.png)

The layout of release 1.3, run l13 (the placement above, first ECO round
at 75ffd11, second ECO round at 31caae5, sign-off at 48631c1), drawn from
its GDS by `scripts/layout_picture.py` (`make layout-picture`): met1 to met4
signal wiring with the met4 and met5 power straps. Its worst paths per
clock, mode and corner are in `doc/reports/worst_paths_l13.txt`, and its
hand-off checks in `doc/reports/handoff_checks.txt` at tag `v1.3`. Release
1.4's layout is in the Status section below. Release 1.2's layout
(run l12) is `doc/images/layout_l12.png` with
`doc/reports/worst_paths_l12.txt`, and release 1.1's (run l6) is
`doc/images/layout.png` with `doc/reports/worst_paths.txt`; runs l10 and
l11, which are not releases, have pictures and excerpts of their own
beside them.

## Status

`main` is ahead of release 1.4 by one mend of its RTL (design review row
S17, commit 76d3137): the line buffer took each frame end address before
the write of the blanking start's own cycle, so when a line's last word and
the blanking start reached it together, a discard after an output frame
cut by the lock kept the old frame's last word, and the next frame showed
it first and lost its own last eight pixels. **Releases 1.1 to 1.4 carry
this fault.** No layout of the mended RTL is released (row
`mended_layout` in `signoff/pending`; `runs/closure.rst`, sections Run l19
to Final ECO round on run l23):

- Run l23 (commit 8378738, with the placement of commit 3af4f4f)
  finished before run l24. Its sign-off run fails `slack` (setup -0.212 ns
  at ss on one APB read path, row L34) and `crossings` (chain 7's lockup
  latch after a reset synchronizer's first stage, row L35); every other
  check passes, `electrical` among them, since the ECO rounds now buffer
  SRAM address pins near their limit (commit 8378738, row L33). Its own
  checks pass the chain rules (chains end 687 to 893 um from `test_so`),
  the Gray bus report, the scan and reset simulations and the hand-off
  checks, and fail three clock report items: `lclk` insertion 4.111 ns,
  `rclk2` insertion 3.007 ns against 3.0 (release 1.4 met it) and the
  `test_clk` spread in shift 0.639 ns (release 1.4: 0.512). It places
  42,068 cells against release 1.4's 41,770.
- Commit f9ad7d0 adds a final ECO round (`make eco-final`, row L34), which
  took run l23's setup to +0.149 ns in sign-off's slack check, run alone
  on that layout (run l23f); commit 323b587 mends the scan stage (row
  L35), and commit 023822b adds padding cells to the early `test_clk`
  branches in the shift balance (row L36). Run l24, the flow of c627f81
  from l23's placement (its scan stage to its first ECO round at 323b587
  and 023822b, whose files for those stages are the same), is the first
  layout of the mended RTL with **SIGNOFF PASS** (29 passed; setup
  +0.056 ns, hold +0.062 ns; `doc/images/layout_l24.png`,
  `doc/reports/worst_paths_l24.txt`, `runs/signoff.csv`). Its own checks
  pass the chain rules, the Gray bus report, the scan and reset
  simulations, the hand-off checks, every skew and the `test_clk` spread
  (0.332 ns), and fail insertion on `lclk` (3.991 ns, release 1.4: 4.480)
  and `rclk2` (3.067 ns against 3.0, which release 1.4 met); it places
  42,068 cells against 41,770. So it is not tagged a release, and the
  mend's row `mended_layout` stays open.
- The antenna check of release 1.4 and of runs up to l24 counted the
  antenna diode's pin as gate area (0.4347 um2 each, from the kit's cell
  LEF), so a gate with diodes was judged against many times its real
  area. The layout of commit 9c88ae6 built from a clean checkout breaks
  the rule on 109 nets measured on its GDS, and run a25 (its routed
  layout) on 147 by check_antennas with the diode's gate area dropped.
  Their antenna passes do not stand. Commit 1d4b097 makes the flow, and
  through its database the sign-off's antenna check, read a run-time copy
  of the cell LEF without that area (row L37). Run l25 (the flow of
  1d4b097 from an empty build folder, signed off at e2e0bd6) ends with 0
  antenna nets and 0 markers, and has **SIGNOFF PASS** (29 passed; setup
  +0.158 ns, hold +0.054 ns; `runs/closure.rst`, section Sign-off of run
  l25; `runs/signoff.csv`). Its own checks
  give the same results as run l24's: `rclk2` insertion 3.062 ns and
  `lclk` insertion 3.982 ns fail, every skew, the `test_clk` spread in
  shift (0.376 ns), the Gray bus report, the scan and reset simulations,
  the chain rules and the hand-off checks pass. It places 42,068 cells.
  Its layout is `doc/images/layout_l25.png` and its worst paths are
  `doc/reports/worst_paths_l25.txt`.
- Run l21 (commit 1a92002) failed `electrical` on two SRAM address pins
  and the chain rules; run l22 (3af4f4f) was stopped in its first ECO
  round with its machine.

`doc/images/layout_l23.png` is run l23's routed layout, drawn from the GDS
by `scripts/layout_picture.py`, and `doc/reports/worst_paths_l23.txt` holds
its worst paths. Release 1.4 stays the last released layout with SIGNOFF PASS, without
the mend, and the figures below are release 1.4's unless they name run
l23. No ECO or metal-change script belongs to one layout: the ECO rounds
are stages of the flow and run on every layout.

**Release 1.4** (local tag `v1.4`) is the layout of run l18, recorded by
the sign-off run at commit 81cb3d7 (`runs/signoff.csv` at tag `v1.4`; the file on `main` holds run l25's figures). The `signoff`
command ends

    SIGNOFF PASS edp_rx: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

The project's own clock report fails on six items (row `clock_report` in
`signoff/pending`), so the block is **not signed off**: `lclk` insertion
delay 4.480 ns against 3.5, `aclk` insertion 3.717 ns against 3.5, lane
insertion on `rclk1` (3.090 ns) and `rclk3` (3.023 ns) against 3.0, `lclk`
skew 0.867 ns against 0.8 and the `test_clk` spread in shift 0.512 ns
against 0.4. Release 1.3 failed only the first (4.047 ns). The table of
open items below gives the figures and the attempts made.

Release 1.4 holds the RTL of tag `v1.4`, with the two mends of release 1.2's
RTL, each a row of the design review with a test that fails without the
fix (rows S15 and S16): the line buffer no longer discards the only active
line of a one-line frame, and the elastic buffer counts an entry
overwritten just before it is read as an overflow, which restarts the
deskew search. **Releases 1.1 to 1.3 carry these two faults.**

Run l18 is `make gds NUM_THREADS=10 ROUTE_THREADS=14` from an empty build
folder in a clone of 6a5d4f3 (the flow of e041055: trunk repeaters every
1,000 um and the spine taps put back on their spines, design review rows
L23 and L24) up to the first ECO round. Its clone was then brought to
87e3641 for the second ECO round and the new patch round (row L25), and
to 81cb3d7 for the new closing round (rows L26 and L27), each time with
make started again and the earlier stages taken as they stood by their
digests (`runs/closure.rst`, sections Run l18 to Run l18's sign-off and
the clock closing). The recording sign-off run, the own checks and the
hand-off ran in that clone on the same database. Runs l14 to l17, on the
way to it, have no sign-off: l14 and l15 were stopped in their second ECO
round, and l16 and l17 were cut off with their machine (l16 in its
sign-off run, which had found one net over its slew and capacitance
limits, row L25).

![Routed layout of release 1.4](doc/images/layout_l18.png)

The layout of release 1.4, drawn from its GDS by
`scripts/layout_picture.py`: the same arrangement as release 1.3's, with
41,770 cells placed at 46% utilization. Its worst paths per clock, mode
and corner are in `doc/reports/worst_paths_l18.txt`, and its hand-off
checks in `doc/reports/handoff_checks.txt`.

Release 1.2 holds four mends of release 1.1's RTL (rows S11 to S14): the
deskew search aligns lanes skewed by up to 4 x (`ELASTIC_DEPTH` - 4)
symbols and lets a lane held beyond its buffer overflow and restart the
search, with a minimum line length of 8 x `ELASTIC_DEPTH` + 16 symbol
times per lane; the timing generator holds its attributes from each output
frame start; an MSA with Nvid = 0 leaves the tracker's ratio in use; and
the line buffer's discard at the output's vertical blanking jumps to the
old frame's last word and keeps the next frame's words. **Release 1.1
carries these four faults.**

Release 1.4's scan chains hold 1,299 to 1,300 flip-flops, so a load takes
1,300 shifts, 52.0 us at 25 MHz (integration notes, section Test).
Release 1.3's chains hold 1,289 to 1,290 (1,290 shifts, 51.6 us), release
1.1's 1,259 to 1,262 (1,262 shifts, 50.5 us).

The RTL was frozen at the content of commit 7e1dc59. Since then it has
changed only for a listed reason, each a row of the design review: rows
S6 to S10 before release 1.1 (a reset of `pix_rst_n` alone no longer
raises `line_buffer_error`, a packet that loses its SE is dropped and
counted, an MSA whose three copies of Mvid disagree is dropped and counted,
and the M/N tracker pulls `pclk` in from 1% within 2.0 ms with short carry
chains), rows S11 to S14 after it, rows S15 and S16 after release 1.3 and
row S17 after release 1.4.
The netlist of release 1.4 has 38,595 cells after scan replacement (run
l18), that of `main` 38,601 (run l19), against 36,354 at freeze, and the floorplan keeps the frozen outline,
a die of 4,641.40 x 1,177.76 um (5,466,455 um2) with a core of 4,621.16 x
1,156.00 um.

- Closed in release 1.4 (run l18, recorded at 81cb3d7): setup at every
  corner (+0.087 ns at ss) and hold in both modes (+0.034 ns at ff),
  routing (0 markers, no open), DRC (KLayout rules; density is
  not checked by the command), LVS (SRAMs as black boxes), clock-pin slew
  (worst 134.44 ps at tt against 150) and port skew (worst 0.425 ns),
  slew and capacitance at every corner, `constrained` and `exceptions`,
  crossings, equivalence, the power grid and IR drop (1.76%), power
  (148.54 mW), parasitics, corners, structure, RTL and gate-level
  simulation, bench, coverage and mutants; in the own checks the lane
  skews, `pclk` and `aclk` skew, `pclk` insertion, lane insertion on
  `rclk0` and `rclk2`, the Gray bus report, the scan shift simulation,
  the chain rules, the reset simulation and all four hand-off checks.
- Open in release 1.4 (same run): in the own clock report, insertion on
  `lclk`, `aclk`, `rclk1` and `rclk3`, `lclk` skew and the `test_clk`
  spread in shift (row `clock_report` in `signoff/pending`); and the
  placed cell count, 41,770 against about 36,000 (row `placed_cells`);
  and antennas, whose check counted the diodes' gate area (above).
- Open on `main`: a released layout of the RTL with row S17's mend (row
  `mended_layout`). Run l24 (c627f81) has SIGNOFF PASS and misses `rclk2`
  insertion (3.067 ns against 3.0), which release 1.4 met, and places
  42,068 cells, 298 more than release 1.4's 41,770, against about 36,000.
  Run l25 (1d4b097) has SIGNOFF PASS and misses the same two, with
  `rclk2` insertion at 3.062 ns and 42,068 placed cells.
  Run l23 (commit 8378738) fails sign-off on setup
  (-0.212 ns) and crossings, and the own clock report on `lclk` insertion
  (4.111 ns against 3.5), `rclk2` insertion (3.007 ns against 3.0) and
  the `test_clk` spread in shift (0.639 ns against 0.4); it passes the
  chain rules, the lane skews and the `lclk`, `aclk` and `pclk` skews, and
  insertion on `rclk0`, `rclk1`, `rclk3`, `aclk` and `pclk`, which
  release 1.4 partly misses. Its placed cells are 42,068.

| open item | figure, release 1.4 (run l18, recorded at 81cb3d7) | pending row | attempts (record in `runs/`) | limiting cause |
|---|---|---|---|---|
| `lclk` insertion delay | 4.480 ns at ss against 3.5 (earliest register 3.613 ns); release 1.3: 4.047 ns | `clock_report` | taps on a spine (x2); repeater spacing (x3, x4, ts1500, ts2000, c1, ts1000); clock nets on met3 and met4 (l4); the tree at 1.0 ohm/um (c0); H-trees (ht1, ht2); the tree at 1.83 ohm/um (l9); the taps balanced again on extracted parasitics (l10 to l13); tap groups of 150 (tp1); larger clusters (tp2); the taps put back on the spine (tf1, l18: 0.09 ns earlier than l16 extracted) | the mux2_2 (0.43 ns), two spine repeaters (1.42 ns), a tap that drives the wire to its tree and the builder's levels below it (about 2.2 ns at tap 16) |
| `lclk` skew | 0.867 ns against 0.8; release 1.3: 0.534 ns | `clock_report` | the second ECO round's balance (0.920 ns on l18 before the clock closing); the closing round's clock-buffer sizing (l18s2: 1.213 ns with three levels, l18: 0.867 with the leaf buffers alone) | not traced; the latest registers lie below tap 16 (row above) |
| `aclk` insertion | 3.717 ns against 3.5 (3.719 before the clock closing); release 1.3: 3.360 ns | `clock_report` | none beyond the balance of the second ECO round | not traced |
| lane insertion | `rclk1` 3.090 ns and `rclk3` 3.023 ns against 3.0; release 1.3: 2.545 to 2.979 ns | `clock_report` | none | not traced |
| `test_clk` spread in shift | 0.512 ns against 0.4 (0.508 before the clock closing); release 1.3: 0.201 ns | `clock_report` | the shift balance of the second ECO round | not traced |

Continuous integration passed at commit e2e0bd6 (run c42, in a clean
clone with an empty home at low priority beside run l25's sign-off, 3,226
s in all; the commits after it change documents only), at commit c627f81 (run c41, in a clean
clone inside the project's folder with an empty home at low priority
beside run l24, 1,877 s in all), at 8378738 (run c40, 2,204 s, the lock
check passing) and at 8d4c1d7, the flow of release 1.4 (run c35, 1,305
s). The flow commits after 8378738, f9ad7d0 (the final ECO round),
323b587 (the scan stage's segment ends), 023822b (the shift balance's new
padding cells) and c627f81 (one procedure for two rounds), change stages
that continuous integration does not run; run c41 covers its stages at
c627f81.

Each figure names its run (records in `runs/`) and the commit it ran on. The
table gives release 1.4, the last release; the figures of runs l24 and
l25, for the mended RTL and with SIGNOFF PASS, are in the bullets above
and in `runs/closure.rst`, sections Sign-off of run l24 and Sign-off of
run l25. `runs/signoff.csv` on `main` holds run l25's figures.
Slow-corner figures on SRAM paths rest on the kit's typical-only SRAM views
and are estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| lane symbols per lane clock | 16 | 16.00 | bench workload, l18's sign-off at 81cb3d7 (release 1.4) | met |
| pixels per pclk | 2 | 2.00 | bench workload, l18's sign-off at 81cb3d7 (release 1.4) | met |
| BS on latest lane to aligned vector | 12 lclk | 9.06 lclk worst of 202 sampled phases at each of depths 8, 16, 24; 10.38 derived | own test R1, e2ec644 (210-symbol lines) | met (sampled) |
| Gray one-bit rule | one bit a source edge | no violation at depths 8, 16, 24 | own test R6, e2ec644 | met |
| lane skew tolerance | 4 x (`ELASTIC_DEPTH` - 5) symbols | aligned at 16, 48 and 80 symbols (depths 8, 16, 24, lane phases still) without overflow; 4 x `ELASTIC_DEPTH` + 40 and + 80 overflow, every held lane counting, and restart; 12 and 15 symbols beyond the tolerance counted at depths 8, 16 and 24 | own tests, be9b526 | met |
| minimum line length | 8 x `ELASTIC_DEPTH` + 16 symbols per lane | every alignment of 25 at 144 symbols, depth 16 | own test, e2ec644 | met |
| starting utilization | 45% | 46.3% placed (44.5% at the floorplan in the frozen outline) | l18's placement, 6a5d4f3 | met |
| placed cells | about 36,000 | 41,770 at placement (synthesis 38,595) | l18's placement, 6a5d4f3 | 16% over, see `runs/size.rst` |
| setup at ss, routed, extracted | slack >= 0 | +0.087 ns; release 1.3: +0.131 ns; release 1.1: -0.411 ns | l18, 81cb3d7 (release 1.4) | met |
| hold at every corner, both modes | slack >= 0 | +0.034 ns worst (ff); release 1.3: +0.073 ns | l18, 81cb3d7 (release 1.4) | met |
| skew at ss | 0.5 ns lanes, 0.8 ns others | 0.262 to 0.380 lanes, 0.268 pclk, 0.668 aclk, 0.867 lclk (own clock report, extracted at max); release 1.3: lclk 0.534 | l18, 81cb3d7 (release 1.4) | open (lclk) |
| insertion delay at ss | 3.0 ns lanes, 3.5 ns others | 2.544 to 3.090 lanes, 3.717 aclk, 3.280 pclk, 4.480 lclk, derated (own clock report, extracted); release 1.3: lanes 2.545 to 2.979, aclk 3.360, lclk 4.047 | l18, 81cb3d7 (release 1.4) | open (lclk, aclk, rclk1, rclk3) |
| port skew (sign-off `clocks`) | 0.5 ns pclk and lclk, 0.6 ns aclk, 1.2 ns test_clk | within the limits, 0.425 ns worst | l18, 81cb3d7 (release 1.4) | met |
| clock-pin slew at tt | 150 ps | 134.44 ps worst of 10,403 pins; release 1.3: 135.65 ps | l18, 81cb3d7 (release 1.4) | met |
| slew and capacitance | Liberty and SDC limits | no slew or capacitance miss at any corner | l18, 81cb3d7 (release 1.4) | met |
| test_clk spread of domain means in shift | reported, no limit | 0.512 ns at ss (the own report holds it to 0.4 ns); release 1.3: 0.201 ns | l18, 81cb3d7 (release 1.4) | open (own limit) |
| Gray bus delay and spread | 10 ns, 1.5 ns | 0.862 ns worst delay (line_write, ss) and 0.276 ns worst spread (pixel_count, ss), no hold cells, both corners; release 1.3: 0.824 and 0.219 ns | l18, 81cb3d7 (release 1.4) | met |
| static IR drop | 3% per rail | 1.76% worst rail; release 1.3: 1.76% | l18, 81cb3d7 (release 1.4) | met |
| global route overflow | none | 0 | l18's global route, 6a5d4f3 | met |
| detailed routing | clean | 0 markers and 0 antenna nets after the closing round (antennas counted with the diodes' gate area) | l18, 81cb3d7 | met |
| DRC | clean | no marker of the KLayout rules (density not checked) | l18, 81cb3d7 (release 1.4) | met |
| LVS | clean | clean, SRAMs as black boxes | l18, 81cb3d7 (release 1.4) | met |
| antennas | clean | judged with the diodes' gate area, so the check's pass does not stand; run l25: no net over the ratio without it | l18, 81cb3d7 (release 1.4); l25, e2e0bd6 | open (release 1.4) |
| power at the workload | reported | 148.54 mW; release 1.3: 148.32 mW | l18, 81cb3d7 (release 1.4) | reported |
| mutants | 85% of 30, 70% of 20 | 100% and 95% (the control survivor 93, `filter_add` stuck at 1) | l18, 81cb3d7 (release 1.4) | met |
| coverage | 90% of lines and branches | 99.39% of lines, 98.70% of branches | l18, 81cb3d7 (release 1.4) | met |

The block is flat, so no flat-timing step across levels applies. The SDC
sets no limit on clock-path slew, so no own clock-slew measurement is made.

## Use

The project needs the installed `signoff` command (sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 and GNU make, and the sky130A kit under `$PDK_ROOT`.

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/edp_rx.toml --only lock,design,bench,coverage,mutants`
beside synthesis, floorplan, power grid and plain global placement, then
`signoff run --early` on the placed database, the floorplan check and the
project's own tests (`make test`).

The layout stages, one script each under `flow/`, are `make synth`,
`make floorplan`, `make pdn`, `make place` (timing-driven by default),
`make scan`, `make cts`, `make route-global`, `make route`,
`make route-repair` (takes the detailed route as it stands; `REPAIR_ROUNDS=`
sets rounds that reroute the nets at the router's last markers),
`make finish`, `make extract` (parasitics for the ECO round),
`make eco-first` (the first repair on the routed layout, a round in `func` and
then a round for hold in `shift`, each with an antenna round after its
router and each started again in a fresh session where the router stops
on a pin without an access point), `make eco` (the same two rounds again
on the extracted parasitics of the first repair's layout, in
`build/flow/eco_again/`, whose `func` session first moves register clock
pins off inner tree nets, balances the clock spine taps again by swapping
their padding buffers and repairs the slew and capacitance misses with a
margin, all on those parasitics, whose `shift` session balances the
`test_clk` padding ahead of the clock muxes the same way, which reroutes
the nets of every cell swapped in place, gives its router
`ECO_ROUTE_PASSES` passes (40), and which ends with a patch round in
`build/flow/eco_patch/` that repairs, on the extracted parasitics of the
second round's layout, the slew and capacitance misses its rerouting left;
`ECO_REPAIR=0` leaves the repair of the two rounds out), `make eco-close`
(the closing round in `build/flow/eco_close/`, on the extracted parasitics
of the patched layout: the same slew and capacitance repair, the clock
buffer that drives each register clock pin over 135 ps at tt sized up (a
level above only where pins stay over), a padding buffer for each group
of at most three registers that drive output ports more than 0.35 ns
before the latest of their clock, then setup and hold repair with
a setup margin of `CLOSE_SETUP_MARGIN` (0.1 ns) in `func` and hold in
`shift`), `make eco-final` (the final round in `build/flow/eco_final/`,
on the extracted parasitics of the closing round's layout: a buf_4 beside
each driver over `FINAL_SLOW_SLEW` (0.9 ns) of slew that has no larger
size on a path under the setup margin, then setup and hold repair with
the same margin in `func` and hold in `shift`; it writes
`build/flow/final.odb`), `make gds`, `make views-handoff` (timing views,
abstract, netlists and SDC under `build/handoff/`) and `make layout-picture`. Each saves its database
under `build/flow/` and is redone when the content of its inputs changes.
`build/` may be a link to a cache folder.

The checks are `make check-floorplan`, `make early`, `make bench`,
`make test`, `make own-checks` and `make signoff`. Two longer own tests run
outside continuous integration: `make test-long` (the packet count's
saturation) and `make test-mutants` (four rate-step mutants of the tracker
and one of the stream parser's lane vote, in scratch copies of the RTL,
about 50 minutes; it fails, since one of the tracker's patches no longer
applies to the RTL, row `test_mutants` in `signoff/pending`). `make signoff` builds to GDS and
the hand-off views, runs `signoff run signoff/edp_rx.toml` with both modes
at every corner and then the project's own scripts (utilization, skew and
insertion delay per domain with the shift-mode spread of `test_clk`, the
Gray bus report, the scan shift simulation, the scan chain rules with the
chain lengths, the four-state reset simulation and the hand-off checks). Only SIGNOFF PASS from the `signoff`
command is sign-off.

`make handoff` writes what the integrator receives to `build/handoff/`:
the GDS as `edp_rx.gds`, the abstract LEF (pins, met1 to met4
obstructions, the met5 straps as supply pins), Liberty at ss, tt and ff
for `func` and, as `edp_rx_shift_*.lib`, for the shift arcs of `test_si`
and the outputs against `test_clk`, the netlist with and without supply
pins, SPEF at each corner, the SDC of both modes as written by the timer,
the lane pin order (`edp_rx_lane_pins.csv`, and the table in
`doc/lane_pins.rst`) and the Gray bus report. It builds from the flow's
GDS, and `HANDOFF_FROM=` takes `build/flow/final.*` as they stand.
`make handoff-checks` holds the LEF to the GDS, the Liberty to the timer on
the routed block with the hand-off SPEF, the netlists to the database that
LVS reads, and the SDC to a plain timer session on the hand-off netlist,
with reports in `build/handoff/checks/`. `make handoff-check-faults` then
feeds each check a broken copy that it must fail.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `edp_rx` |
| `tb/` | the self-checking testbench `edp_rx_tb` |
| `model/` | the reference model |
| `tests/` | own tests: BS latency, Gray rule, skew tolerance and overflow beyond the buffer at depths 8, 16 and 24, a lane 12 and 15 symbols beyond the tolerance at depths 8, 16 and 24, the minimum line length, decoder table |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `mk/`, `Makefile` | the Yosys and OpenROAD flow, one script a stage |
| `scripts/` | floorplan check, picture, own sign-off scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, ports and registers, integration notes, design review, verification plan, layout pictures, report excerpts |
| `runs/` | the runs table and a record of each run that decided something |

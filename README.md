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

The timing-driven placement of run l4 (flow of commit bdc3d13), drawn by
`scripts/floorplan_picture.tcl` in the place stage: the six line-buffer
SRAMs in a row, the packet SRAM at the east end, the four lanes along the
south edge above their pins, in lane order, and the register block with
the lanes' `aclk` registers west of the packet SRAM.

![Routed layout](doc/images/layout.png)

The routed layout of run l4, drawn from its GDS by
`scripts/layout_picture.py` (`make layout-picture`): met1 to met4 signal
wiring with the met4 and met5 power straps. This layout has no post-route
repair (see Status). Worst paths per clock, mode and corner and the
global-route summary of that run are in `doc/reports/worst_paths.txt`.

## Status

The RTL was frozen at the content of commit 7e1dc59. Since then it has
changed only for a listed reason, each a row of the design review
(rows S6 to S10): a reset of `pix_rst_n` alone no longer raises
`line_buffer_error`, a packet that loses its SE is dropped and counted,
an MSA whose three copies of Mvid disagree is dropped and counted in
`MSA_ERRORS`, and the M/N tracker pulls `pclk` in from 1% within 2.0 ms
with short carry chains, after an independent review of its plan
sections. The netlist has 37,770 cells after scan replacement (runs l1, commit
2cb9b20, and l4, commit 10b371a) against 36,354 at freeze, and the floorplan keeps the frozen outline,
a die of 4,641.40 x 1,177.76 um (5,466,455 um2) with a core of 4,621.16 x
1,156.00 um.

The design is **not signed off**, and no release has been made. The latest
full run is l4: `make signoff` from an empty build folder in a clean
checkout of commit 10b371a, whose flow holds the lanes' `aclk` registers
in the register block. During the run the repair stage's reroute round
and then the ECO's `func` round were stopped, each after its first passes
had grown from 123 routing markers to about 40,000 and stalled near
18,000. The repair round is now off by default (commit bdc3d13), and the
final database of l4 is its detailed route without the ECO's repair
(`ECO_REPAIR=0`). Its sign-off run in both modes at every corner ends
SIGNOFF FAIL (20 checks passed; grid and IR drop failed only on their
stale pending rows, which are now removed; routing, antenna, DRC, LVS,
slack, clocks and electrical open) and recorded `runs/signoff.csv`
(`runs/closure.rst`, section Sign-off of run l4). Every check that it left
open or failed stands in `signoff/pending` with its figure and cause.

- Closed in l4: port skew, `constrained` and `exceptions`, crossings,
  equivalence, the power grid, power, parasitics, corners, structure,
  RTL and gate-level simulation, bench and coverage; in the own checks the
  lane trees, the `aclk` tree (3.494 ns, skew 0.361 ns, from 4.420 and
  0.812 in l1), `pclk` skew, the `test_clk` spread in shift (0.355 ns),
  the Gray bus report, the scan shift simulation and the reset
  simulation.
- Open in l4 because the ECO's repair did not run (in l1 it met setup and
  `func` hold at every corner): setup at ss -0.851 ns in the tracker,
  hold at tt and ff down to -0.092 ns on scan inputs of the packet store,
  1,564 slew and 235 capacitance misses at ss, and 4 antenna nets (ratio
  up to 595 against 400).
- Open in l4 from the routing: 123 routing markers after detailed
  routing, most of them in the band west of the register block, where the
  link status handshake and the counters meet the register block's read
  multiplexer; sign-off finds 73 rule markers and 12 net shorts, LVS 9
  shorts and the KLayout rules 40 markers, all at those markers.
  Rerouting nets in that band makes the router stall, so the fix must
  come from the placement (room for the wires at the register block's
  west edge) before the ECO can run.
- Open in l4 on the clock trees: `lclk` insertion 3.955 ns with 1.082 ns
  of skew and `pclk` insertion 3.559 ns, against 3.5 and 0.8, and a
  clock-pin slew at tt of 196.1 ps on 36 of 10,089 pins against 150.
  Extraction adds 0.42 to 0.66 ns to the tree's estimates, so the tree
  builder's clock wire model is optimistic.

The attempts so far on each open class, with their best figures, are
listed in `runs/closure.rst`:

| open item | best figure, run | attempts | limiting cause |
|---|---|---|---|
| setup and hold | met in func, l1; shift hold -0.011 ns, l1 | ECO with setup and hold repair (l1), ECO shift round (on l1's final database), ECO in l4 (stopped) | the ECO's reroute in l4's crowded band |
| routing, DRC, LVS | 10 markers, 8 DRC markers, l1 | repair rounds (f1, l1), convergence rule (l1), late diodes (rp1), ECO antenna round (eco1) | nets rerouted in a crowded band find no room |
| antennas | 4 nets, l4 | route-stage round (l1, l4), ECO round (eco1: 14 to 1) | the ECO did not run in l4 |
| `lclk` insertion and skew | 3.924 ns, l1; skew 1.082 ns, l4 | taps on the spine (x2), repeater spacing (x3, x4, ts1500, ts2000), clock nets on met3 and met4 (l4) | extraction adds 0.66 ns to the estimate |
| `pclk` insertion | 3.314 ns, l1 | channel driver (x2), repeater spacing (ts2000) | the same estimate gap |
| clock-pin slew at tt | 196.1 ps, l4 | clock nets on met3 and met4 (l4) | not traced |

The runs named above ran on these commits: f1 on 80d5f7d, trials x2 to x5
on the working tree of a134e4c, ts1500 and ts2000 on cd00e25, l1 on
2cb9b20, rp1 on 8dfd4a8 (on l1's routed database), eco1 on ce80689 (on
l1's finished database), and l4 on 10b371a with the flow of bdc3d13.

Continuous integration passes (run c13, commit 4dd7443, in a clean clone
with an empty home). It took 2,139 s on an otherwise idle machine, over
the 20 minutes aimed at; the sign-off checks beside the flow set that
time.

Each figure names its run (records in `runs/`) and the commit it ran on.
Slow-corner figures on SRAM paths rest on the kit's typical-only SRAM views
and are estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| lane symbols per lane clock | 16 | 16.00 | bench workload, 7e1dc59 | met |
| pixels per pclk | 2 | 2.00 | bench workload, 7e1dc59 | met |
| BS on latest lane to aligned vector | 12 lclk | 9.00 lclk worst of 202 sampled phases, depths 8, 16, 24; 10.38 derived | own test R1, 7e1dc59 | met (sampled) |
| Gray one-bit rule | one bit a source edge | no violation at depths 8, 16, 24 | own test R6, 7e1dc59 | met |
| starting utilization | 45% | 44.2% at the floorplan in the frozen outline, 46.0% placed | l4, 10b371a (flow bdc3d13) | met |
| placed cells | about 36,000 | 40,867 placed, taps aside (synthesis 37,777) | l4, 10b371a (flow bdc3d13) | 14% over, see `runs/size.rst` |
| setup at ss, routed, extracted | slack >= 0 | -0.851 ns without post-route repair (lclk, `u_tracker.fraction[0]` to `fraction[11]`, 22 endpoints); +0.031 ns in l1 after its ECO | l4, 10b371a (flow bdc3d13); l1, 2cb9b20 | open |
| hold at every corner, both modes | slack >= 0 | -0.092 ns at tt and -0.081 ns at ff without post-route repair (`u_parser.px_data[63]` to a scan input of `u_packets.s2_word[105]`); in l1 func at least +0.033 ns and shift -0.011 ns at tt | l4, 10b371a (flow bdc3d13); l1, 2cb9b20 | open |
| skew at ss | 0.5 ns lanes, 0.8 ns others | 0.210 to 0.371 lanes, 0.441 pclk, 0.361 aclk, 1.082 lclk (own clock report, extracted at max) | l4, 10b371a (flow bdc3d13) | open (lclk) |
| insertion delay at ss | 3.0 ns lanes, 3.5 ns others | 2.651 to 2.941 lanes, 3.494 aclk, 3.559 pclk, 3.955 lclk, derated (own clock report, extracted) | l4, 10b371a (flow bdc3d13) | open (lclk, pclk) |
| port skew (sign-off `clocks`) | 0.5 ns pclk, 0.6 ns aclk, 1.2 ns test_clk | within the limits | l4, 10b371a (flow bdc3d13) | met |
| clock-pin slew at tt | 150 ps | 196.1 ps, 36 of 10,089 pins over | l4, 10b371a (flow bdc3d13) | open |
| slew and capacitance | Liberty and SDC limits | 1,564 slew and 235 capacitance misses at ss without post-route repair, worst 7.552 ns (`test_mode` at a clock mux) and 435 fF; 422 and 29 in l1 after its ECO | l4, 10b371a (flow bdc3d13); l1, 2cb9b20 | open |
| test_clk spread of domain means in shift | reported, no limit | 0.355 ns at ss on the final database (the own report holds it to 0.4 ns) | l4, 10b371a (flow bdc3d13) | met |
| Gray bus delay and spread | 10 ns, 1.5 ns | 1.840 ns worst delay (line_write, ss), 0.980 ns worst spread (line_read, ss), no hold cells, both corners | l4, 10b371a (flow bdc3d13) | met |
| static IR drop | 3% per rail | 1.74% on vccd1 and 1.48% on vssd1 | l4, 10b371a (flow bdc3d13) | met |
| global route overflow | none | 0, 4,635,392 um of wire | l4, 10b371a (flow bdc3d13) | met |
| detailed routing | clean | 123 markers and 4 antenna nets after detailed routing; the repair and ECO reroutes were stopped as not converging | l4, 10b371a (flow bdc3d13) | open |
| DRC | clean | 40 markers of the KLayout rules (34 m1.2, 4 m1.1, 1 m1.7, 1 m2.2), all at the routing markers; no npc.2 | l4, 10b371a (flow bdc3d13) | open |
| LVS | clean | 9 shorts, all at the routing markers | l4, 10b371a (flow bdc3d13) | open |
| antennas | clean | 4 nets, worst ratio 594.9 against 400 | l4, 10b371a (flow bdc3d13) | open |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | l1, 2cb9b20; passes in l4 | met |
| coverage | 90% of lines and branches | 99.24% of lines, 98.49% of branches | l1, 2cb9b20; passes in l4 | met |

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
`make eco` (the last repair on the routed layout, a round in `func` and
then a round for hold in `shift`, each with an antenna round after its
router, which writes `build/flow/final.odb`; `ECO_REPAIR=0` leaves their
repair out), `make gds`, `make views-handoff` (timing views,
abstract, netlists and SDC under `build/handoff/`) and `make layout-picture`. Each saves its database
under `build/flow/` and is redone when the content of its inputs changes.
`build/` may be a link to a cache folder.

The checks are `make check-floorplan`, `make early`, `make bench`,
`make test`, `make own-checks` and `make signoff`. Two longer own tests run
outside continuous integration: `make test-long` (the packet count's
saturation) and `make test-mutants` (four rate-step mutants of the tracker
in scratch copies of the RTL, about 40 minutes). `make signoff` builds to GDS and
the hand-off views, runs `signoff run signoff/edp_rx.toml` with both modes
at every corner and then the project's own scripts (utilization, skew and
insertion delay per domain with the shift-mode spread of `test_clk`, the
Gray bus report, the scan shift simulation, the four-state reset
simulation and the hand-off checks). Only SIGNOFF PASS from the `signoff`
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
| `tests/` | own tests: BS latency and Gray rule at depths 8, 16 and 24, decoder table |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `mk/`, `Makefile` | the Yosys and OpenROAD flow, one script a stage |
| `scripts/` | floorplan check, picture, own sign-off scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, ports and registers, integration notes, design review, verification plan, layout pictures, report excerpts |
| `runs/` | the runs table and a record of each run that decided something |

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

The timing-driven placement of run l4 (flow of commit bdc3d13), which run
l5 took as it stood, drawn by `scripts/floorplan_picture.tcl` in the place
stage: the six line-buffer SRAMs in a row, the packet SRAM at the east
end, the four lanes along the south edge above their pins, in lane order,
and the register block with the lanes' `aclk` registers west of the
packet SRAM.

![Routed layout](doc/images/layout.png)

The final layout of run l5 (commit 8bd556d, release 1.0), drawn from its
GDS by `scripts/layout_picture.py` (`make layout-picture`): met1 to met4
signal wiring with the met4 and met5 power straps. Worst paths per clock,
mode and corner of that run are in `doc/reports/worst_paths.txt`, and the
hand-off checks in `doc/reports/handoff_checks.txt`.

## Status

**Release 1.0** is the layout of run l5, recorded by the sign-off run at
commit a66d163. It is **not signed off**: the `signoff` command ends

    SIGNOFF OPEN edp_rx (not signed off): 26 passed; open: slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

and three of its checks stay open on their pending rows (setup slack,
clock-pin slew, slew and capacitance), with two of the project's own
scripts failing (the clock report and the Liberty check of the hand-off).
What is open, with its figure, its row in `signoff/pending` and the
attempts made, is listed below; the integrator should read it before
using the views.

The RTL was frozen at the content of commit 7e1dc59. Since then it has
changed only for a listed reason, each a row of the design review
(rows S6 to S10): a reset of `pix_rst_n` alone no longer raises
`line_buffer_error`, a packet that loses its SE is dropped and counted,
an MSA whose three copies of Mvid disagree is dropped and counted in
`MSA_ERRORS`, and the M/N tracker pulls `pclk` in from 1% within 2.0 ms
with short carry chains, after an independent review of its plan
sections. The netlist has 37,779 cells after scan replacement (run l4's
floorplan, commit 10b371a, taken by l5) against 36,354 at freeze, and the floorplan keeps the frozen outline, a die of
4,641.40 x 1,177.76 um (5,466,455 um2) with a core of 4,621.16 x
1,156.00 um.

Run l5 is `make signoff` in a clean clone of commit 8bd556d, with its
build folder started from a copy of run l4's: every stage up to detailed
routing was taken by the digests of its inputs (the route stage's digest
file, removed from l4's folder, was written again from the same inputs by
hand), and the finishing, extraction, ECO, GDS and hand-off stages ran.
Its ECO ran in fresh sessions after the router stopped on pins without
access points, which in l4 had made the same round restart from 40,031
markers; it repaired setup, hold and design rules in `func`, hold in
`shift`, and ended with no routing marker and no antenna net. The make
was stopped after the GDS, and the hand-off, the own checks and the
sign-off runs ran beside each other by hand from the same build. The flow
files of commit a66d163 are those of 8bd556d (the trial settings that
came between were taken out again), and `make gds` and `make handoff`
there find every stage up to date; the recording sign-off run
and the own checks ran again at that commit (`runs/closure.rst`, sections
Run l5 and Sign-off of run l5; `runs/signoff.csv`).

- Closed in l5 (commit 8bd556d, recorded at a66d163): routing (0 markers), antennas, DRC (KLayout rules;
  density is not checked by the command), LVS, hold at every corner in
  both modes, port skew, `constrained` and `exceptions`, crossings,
  equivalence, the power grid and IR drop, power, parasitics, corners,
  structure, RTL and gate-level simulation, bench, coverage and mutants;
  in the own checks the lane trees, the `aclk` tree, `pclk` skew, the
  `test_clk` spread in shift, the Gray bus report, the scan shift
  simulation, the reset simulation and the hand-off LEF, netlist and SDC
  checks.
- Open in l5 (same run): setup at ss -0.655 ns on 14 endpoints of the tracker, clock-pin
  slew at tt 190.2 ps on 36 pins, 331 slew and 31 capacitance misses at
  ss, `lclk` insertion 3.915 ns with 1.083 ns of skew and `pclk`
  insertion 3.531 ns, and 6 of 408 Liberty arcs 10.2 to 15.0 ps from the
  timer (a fault of the check, which passes at commit 0b158ed).

| open item | figure, run l5 (8bd556d, recorded at a66d163) | pending row | attempts (record in `runs/`) | limiting cause |
|---|---|---|---|---|
| setup at ss | -0.655 ns, 14 endpoints, `u_tracker.ratio_gap[0]` to `fraction[9]` | `edp_rx:slack` | tracker redesign with short carry chains (row S10); timing-driven placement with repair (l1 to l5); the ECO's setup repair (l1 +0.031 ns, l5) | an 11.4 ns carry chain launched 0.55 ns late from the far end of the `lclk` spine; the ECO repairs on the parasitics from before it and does not repeat |
| slew and capacitance | 331 slew (123 SRAM inputs at 0.1 ns, 95 diodes) and 31 capacitance misses at ss | `edp_rx:electrical` | fitted wire model and 800 um net splitting (L1); the ECO's repair_design (l1, l5: 1,799 to 445 by its own count); `test_mode` and `test_se` buffered in the ECO (l5, the worst of l4 gone) | the ECO's repair reads the parasitics from before it; long nets into the SRAM pins and the read multiplexer |
| `lclk` and `pclk` insertion, `lclk` skew | 3.915 ns, 1.083 ns; 3.531 ns | `clock_report` | taps on a spine (x2); repeater spacing (x3, x4, ts1500, ts2000, c1); clock nets on met3 and met4 (l4); the tree at the fitted clock resistance (c0) | one clkbuf_16 drives 11 taps over 3.5 mm (0.724 pF, 1.13 ns to the far tap) behind a mux2_2 |
| clock-pin slew at tt | 190.2 ps on 36 of 10,089 pins | `edp_rx:clocks` | clock nets on met3 and met4 (l4: from 249.0 ps on 87 pins); the tree at the fitted clock resistance (c0, estimated only) | a level-2 `lclk` net reaching registers on both sides of the packet SRAM; a third attempt has not been made |
| Liberty of the hand-off | 6 `test_so` rise arcs in shift at ss, up to 15.0 ps against 10 | `handoff_checks` | views without driving cells and one corner a session; loads on the view's index points; loads less the view's output pin capacitance (commit 0b158ed: 408 arcs pass on l5's hand-off, worst 0.9 ps) | the check, not the view: it read the table 0.0027 pF below the load that a timer reads it at (`runs/closure.rst`, The Liberty check on run l5's hand-off) |

The runs named above ran on these commits: trials x2 to x5 on the
working tree of a134e4c, ts1500 and ts2000 on cd00e25, l1 on 2cb9b20, l4
on 10b371a with the flow of bdc3d13, c0, c1 and h1 on 72e6b7c (settings
taken out again afterwards), and l5 on 8bd556d, recorded at a66d163.

Continuous integration passes (run c15, commit a66d163, in a clean clone
with an empty home beside l5's recording sign-off run, 1,824 s in all;
later commits change records only).

Each figure names its run (records in `runs/`) and the commit it ran on.
Slow-corner figures on SRAM paths rest on the kit's typical-only SRAM views
and are estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| lane symbols per lane clock | 16 | 16.00 | bench workload, 7e1dc59; 16 in l5's record | met |
| pixels per pclk | 2 | 2.00 | bench workload, 7e1dc59; 2 in l5's record | met |
| BS on latest lane to aligned vector | 12 lclk | 9.00 lclk worst of 202 sampled phases, depths 8, 16, 24; 10.38 derived | own test R1, 7e1dc59 | met (sampled) |
| Gray one-bit rule | one bit a source edge | no violation at depths 8, 16, 24 | own test R6, 7e1dc59 | met |
| starting utilization | 45% | 44.2% at the floorplan in the frozen outline, 46.0% placed | l4's placement (10b371a, flow bdc3d13), taken by l5 | met |
| placed cells | about 36,000 | 40,867 placed, taps aside (synthesis 37,779) | l4's placement (10b371a, flow bdc3d13), taken by l5 | 14% over, see `runs/size.rst` |
| setup at ss, routed, extracted | slack >= 0 | -0.655 ns (lclk, `u_tracker.ratio_gap[0]` to `fraction[9]`, 14 endpoints, all in `u_tracker.fraction`) | l5, 8bd556d | open |
| hold at every corner, both modes | slack >= 0 | met, worst +0.036 ns | l5, 8bd556d | met |
| skew at ss | 0.5 ns lanes, 0.8 ns others | 0.216 to 0.385 lanes, 0.443 pclk, 0.369 aclk, 1.083 lclk (own clock report, extracted at max) | l5, 8bd556d | open (lclk) |
| insertion delay at ss | 3.0 ns lanes, 3.5 ns others | 2.628 to 2.931 lanes, 3.467 aclk, 3.531 pclk, 3.915 lclk, derated (own clock report, extracted) | l5, 8bd556d | open (lclk, pclk) |
| port skew (sign-off `clocks`) | 0.5 ns pclk, 0.6 ns aclk, 1.2 ns test_clk | within the limits | l5, 8bd556d | met |
| clock-pin slew at tt | 150 ps | 190.2 ps, 36 of 10,089 pins over | l5, 8bd556d | open |
| slew and capacitance | Liberty and SDC limits | 331 slew misses at ss, 107 at tt and 19 at ff, worst 3.591 ns; 31 capacitance misses at ss, worst 195.6 fF against 81.49 | l5, 8bd556d | open |
| test_clk spread of domain means in shift | reported, no limit | 0.371 ns at ss on the final database (the own report holds it to 0.4 ns) | l5, 8bd556d | met |
| Gray bus delay and spread | 10 ns, 1.5 ns | 1.745 ns worst delay and 0.974 ns worst spread (line_read, ss), no hold cells, both corners | l5, 8bd556d | met |
| static IR drop | 3% per rail | 1.74% on vccd1 and 1.48% on vssd1 | l5, 8bd556d | met |
| global route overflow | none | 0, 4,635,392 um of wire | l4's global route (10b371a, flow bdc3d13), taken by l5 | met |
| detailed routing | clean | 0 markers and 0 antenna nets after the ECO | l5, 8bd556d | met |
| DRC | clean | no marker of the KLayout rules (density not checked) | l5, 8bd556d | met |
| LVS | clean | clean, SRAMs as black boxes | l5, 8bd556d | met |
| antennas | clean | no net over the ratio | l5, 8bd556d | met |
| power at the workload | reported | 145.86 mW | l5, 8bd556d | reported |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | l1, 2cb9b20; passes in l5 | met |
| coverage | 90% of lines and branches | 99.24% of lines, 98.49% of branches | l1, 2cb9b20; passes in l5 | met |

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
`build/flow/eco_again/`, which writes `build/flow/final.odb`;
`ECO_REPAIR=0` leaves the repair of both out), `make gds`, `make views-handoff` (timing views,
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

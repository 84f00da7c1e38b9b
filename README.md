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

The timing-driven placement of run l1 (commit 2cb9b20), drawn by
`scripts/floorplan_picture.tcl` in the place stage: the six line-buffer
SRAMs in a row, the packet SRAM at the east end, the four lanes along the
south edge above their pins, in lane order, and the densest logic in the
east of the middle band.

![Routed layout](doc/images/layout.png)

The routed layout of run l1 (commit 2cb9b20), drawn from its GDS by
`scripts/layout_picture.py` (`make layout-picture`): met1 to met4 signal
wiring with the met4 and met5 power straps. Worst paths per clock, mode
and corner and the global-route summary of that run are in
`doc/reports/worst_paths.txt`.

## Status

The RTL was frozen at the content of commit 7e1dc59. Since then it has
changed only for a listed reason, each a row of the design review
(rows S6 to S10): a reset of `pix_rst_n` alone no longer raises
`line_buffer_error`, a packet that loses its SE is dropped and counted,
an MSA whose three copies of Mvid disagree is dropped and counted in
`MSA_ERRORS`, and the M/N tracker pulls `pclk` in from 1% within 2.0 ms
with short carry chains, after an independent review of its plan
sections. The netlist has 37,770 cells after scan replacement (run l1,
commit 2cb9b20) against
36,354 at freeze, and the floorplan keeps the frozen outline, a die of
4,641.40 x 1,177.76 um (5,466,455 um2) with a core of 4,621.16 x 1,156.00 um.

The design is **not signed off**. Run l1 is `make signoff` from an empty
build folder in a clean checkout of commit 2cb9b20, the first layout of
the present RTL, and its sign-off run in both modes at every corner ends
SIGNOFF FAIL (18 checks passed; grid, routing, IR drop, LVS,
`constrained` and `exceptions` failed, the last two only on their stale
pending rows; antenna, DRC, slack, clocks and electrical open) and
recorded `runs/signoff.csv` (`runs/closure.rst`, section Run l1).
Every check that it left open or failed now stands in `signoff/pending`
with its figure and cause.

- Closed in l1: setup and hold in `func` at every corner (from -2.625 ns
  of setup in run f1), port skew, `constrained` and `exceptions` (scan
  outputs timed in `func`), crossings, equivalence, placement, power,
  parasitics, corners, structure, RTL and gate-level simulation, bench,
  coverage and mutants, and in the own checks the Gray bus report and
  the reset simulation.
- Open in l1, each with a cause found and a flow change committed after
  the run, none yet through a full run:
  - hold in `shift` at tt, -0.011 ns on one endpoint (`test_si[6]`),
    for which the ECO now has a second round in `shift`;
  - 422 slew misses at ss, nearly all the SRAM write masks, which one
    shared tie cell drove over the die; each tie load now gets its own;
  - clock-pin slew at tt (249 ps against 150 on 87 pins), lclk and aclk
    insertion (3.924 and 4.420 ns against 3.5) and their skew (1.428 and
    0.812 ns against 0.8), because global routing read no SDC, found no
    clock nets and routed them on every layer; it now reads the SDC, and
    1,847 clock nets keep to met3 and met4;
  - grid, LVS, the scan shift simulation and the LEF check, all from two
    probe cells that the ECO's repair took as long-wire repeaters; they
    are now kept out and swapped if repair still takes them;
  - 10 routing markers after the ECO round, which the shift round's
    reroute of l1's final database took to 0, and 12 antenna nets;
  - 8 DRC markers, seven at the ECO round's routing markers and one npc.2
    where a decap abuts an and2_0, which synthesis and repair now leave
    out;
  - no IR drop figure, because the grid is not in one piece at the probe
    cell.

Run l2 (commit 32fad4a) took the flow with these changes from an empty
build folder to global routing: no and2_0, 82 tie cells, 1,869 clock nets
on met3 and met4 and no overflow. On estimated wires its `aclk` tree
reaches 3.659 ns at ss, over the 3.5 ns limit before routing, and `lclk`
3.389 ns (`runs/closure.rst`, section Run l2). Its detailed routing has
not run.

The repair stage's reroute on a routed database does not converge: after
a stop on a pin without an access point (DRT-1231) the second attempt
began at 45,135 markers and ended at 18,540, so the stage now stops when
a round is not better and keeps the best database, which in l1 was the
detailed route itself.

Continuous integration passes (run c11, commit 65ab5b5, in a clean clone
with an empty home). It took 1,764 s at low priority beside the placement
of run l2, over the 20 minutes aimed at; the sign-off checks beside the
flow set that time.

Each figure names its run (records in `runs/`) and the commit it ran on.
Slow-corner figures on SRAM paths rest on the kit's typical-only SRAM views
and are estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| lane symbols per lane clock | 16 | 16.00 | bench workload, 7e1dc59 | met |
| pixels per pclk | 2 | 2.00 | bench workload, 7e1dc59 | met |
| BS on latest lane to aligned vector | 12 lclk | 9.00 lclk worst of 202 sampled phases, depths 8, 16, 24; 10.38 derived | own test R1, 7e1dc59 | met (sampled) |
| Gray one-bit rule | one bit a source edge | no violation at depths 8, 16, 24 | own test R6, 7e1dc59 | met |
| starting utilization | 45% | 44.2% at the floorplan in the frozen outline, 46.0% placed | l1, 2cb9b20 | met |
| placed cells | about 36,000 | 40,844 placed, taps aside (synthesis 37,777) | l1, 2cb9b20 | 13% over, see `runs/size.rst` |
| setup at ss, routed, extracted | slack >= 0 | +0.031 ns (lclk, `u_tracker.divisor[0]` to `ratio_gap[22]`); aclk +0.432, pclk +1.790, rclk +3.291 | l1, 2cb9b20 | met |
| hold at every corner, both modes | slack >= 0 | func at least +0.033 ns (lclk at ff); shift -0.011 ns at tt on one endpoint (`test_si[6]`) | l1, 2cb9b20 | open |
| skew at ss | 0.5 ns lanes, 0.8 ns others | 0.215 to 0.310 lanes, 0.437 pclk, 1.428 lclk, 0.812 aclk (own clock report, extracted at max) | l1, 2cb9b20 | open |
| insertion delay at ss | 3.0 ns lanes, 3.5 ns others | 2.668 to 2.939 lanes, 3.314 pclk, 3.924 lclk, 4.420 aclk, derated (own clock report, extracted) | l1, 2cb9b20 | open |
| port skew (sign-off `clocks`) | 0.5 ns pclk, 0.6 ns aclk, 1.2 ns test_clk | within the limits | l1, 2cb9b20 | met |
| clock-pin slew at tt | 150 ps | 249.0 ps, 87 of 10,089 pins over | l1, 2cb9b20 | open |
| slew and capacitance | Liberty and SDC limits | 422 slew and 29 capacitance misses at ss, worst 7.978 ns (SRAM write masks) and 191.5 fF | l1, 2cb9b20 | open |
| test_clk spread of domain means in shift | reported, no limit | 0.684 ns at ss on the final database (the own report holds it to 0.4 ns) | l1, 2cb9b20 | reported |
| Gray bus delay and spread | 10 ns, 1.5 ns | 0.974 ns worst delay (line_write, ss), 0.274 ns worst spread (line_write, ss), no hold cells, both corners | l1, 2cb9b20 | met |
| static IR drop | 3% per rail | not computed, the grid is not in one piece at a probe cell of the ECO round (1.71% and 1.41% in run f1) | l1, 2cb9b20 | open |
| global route overflow | none | 0, 4,623,793 um of wire | l1, 2cb9b20 | met |
| detailed routing | clean | 10 markers and 12 antenna nets after the ECO round (3 and 4 before it) | l1, 2cb9b20 | open |
| DRC | clean | 8 markers of 236 KLayout rules: six m1.2 and one m2.2 at the ECO round's routing markers, one npc.2 (a decap_12 west of an and2_0) | l1, 2cb9b20 | open |
| LVS | clean | 4 shorts and 1 open, from two probe cells of the ECO round and the routing markers | l1, 2cb9b20 | open |
| antennas | clean | 12 nets, worst ratio 3,390.5 against 400 | l1, 2cb9b20 | open |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | l1, 2cb9b20 | met |
| coverage | 90% of lines and branches | 99.24% of lines, 98.49% of branches | l1, 2cb9b20 | met |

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
`make route-repair` (reroutes the nets at the router's last markers),
`make finish`, `make extract` (parasitics for the ECO round),
`make eco` (the last repair on the routed layout, a round in `func` and
then a round for hold in `shift`, which writes `build/flow/final.odb`;
`ECO_REPAIR=0` leaves their repair out), `make gds`, `make views-handoff` (timing views,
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

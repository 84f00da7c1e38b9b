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

The picture shows the timing-driven placement of run p6 (commit 3fa61e8):
the six line-buffer SRAMs in a row, the packet SRAM at the east end, and
the four lanes along the south edge above their pins, in lane order. It is
drawn by `scripts/floorplan_picture.tcl` in the place stage.

## Status

The RTL is frozen at the content of commit 7e1dc59. A later RTL change
needs a reason from a report, a review or a failing test. The frozen
outline, from 45% utilization of the scan-inserted netlist, is a die of
4,641.40 x 1,177.76 um (5,466,455 um2) with a core of 4,621.16 x 1,156.00 um.

The specification, reference model, RTL, testbench, constraints for both
modes and the flow from synthesis to GDS and hand-off views are complete.
Placement p6, clock tree t4 and global route r5 meet every target on
estimated parasitics, and global routing has no overflow. Detailed routing
is not closed. Run r7 ended its passes with 44 router markers and 7 antenna
nets and was lost to a fault in the route report before its database was
saved. Run r8 repeated it and saved its database with 39 markers and 7 antenna nets for the repair stage, which has not run (`runs/route.rst`). On the extracted wires of r8 the clock trees are about 2 ns slower than the tree stage estimated, which misses the insertion and skew targets. Finish, ECO, GDS, hand-off
views and the whole sign-off run have therefore not run on a routed
layout, and the design is **not signed off**. `signoff/pending` lists every
open check with its reason. Continuous integration passes (run c5, commit
603bab6, 966 s).

Each figure names its run (records in `runs/`) and the commit it ran on.
Slow-corner figures on SRAM paths rest on the kit's typical-only SRAM views
and are estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| lane symbols per lane clock | 16 | 16.00 | bench workload, 7e1dc59 | met |
| pixels per pclk | 2 | 2.00 | bench workload, 7e1dc59 | met |
| BS on latest lane to aligned vector | 12 lclk | 9.00 lclk worst of 202 sampled phases, depths 8, 16, 24 | own test R1, 7e1dc59 | met (sampled) |
| Gray one-bit rule | one bit a source edge | no violation at depths 8, 16, 24 | own test R6, 7e1dc59 | met |
| starting utilization | 45% | 45.0% at the floorplan | p6, 3fa61e8 | met |
| placed cells | about 36,000 | 36,817, taps aside (synthesis 36,361) | p6, 3fa61e8 | 2.3% over, see `runs/size.rst` |
| setup at ss with OCV, placed, ideal clocks | slack >= 0 | worst lclk +1.346 ns, pclk +2.912, aclk +3.175, rclk +5.362 | p6, 3fa61e8 | met |
| skew at ss | 0.5 ns lanes, 0.8 ns others | 0.11 to 0.23 ns lanes, 0.32 lclk, 0.26 pclk, 0.27 aclk on estimated wires (t4); 0.33 to 0.53 lanes, 1.17 lclk, 1.25 aclk, 1.28 pclk extracted (r8) | t4 3fa61e8, r8 01cb4c8 | open: missed on extracted wires |
| insertion delay at ss | 3.0 ns lanes, 3.5 ns others | 2.28 to 2.36 lanes, 3.16 lclk, 3.03 pclk, 2.96 aclk on estimated wires (t4); with extracted wires 2.97 to 3.37 lanes, 5.47 lclk, 5.52 aclk, 5.57 pclk, derated (r8) | t4 3fa61e8, r8 01cb4c8 | open: missed on extracted wires |
| setup and hold at ss and ff after the tree | slack >= 0 | setup +1.253 ns, hold +0.103 ns, estimated parasitics | t4, 3fa61e8 | open until routed |
| test_clk spread of domain means in shift | reported, no limit | 0.131 ns at ss, 0.053 ns at ff; shift hold +0.108 ns at ff | t4, 3fa61e8 | reported |
| Gray bus delay and spread | 10 ns, 1.5 ns | 1.013 ns, 0.435 ns with extracted parasitics at both corners | r8 after twelve passes, 01cb4c8 | met on the routed database, final open |
| static IR drop | 3% per rail | not measured | none | open |
| global route overflow | none | 0, 4,514,042 um of wire | r6, b0fd9b1 | met |
| detailed route, DRC, LVS, antennas | clean | 39 markers and 7 antenna nets after twelve passes and an antenna round; repair stage not run | r8, 01cb4c8 | open |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | mutant run, 036d671 | met |
| coverage | 90% of lines and branches | 99.47% of lines, 98.77% of branches | coverage run, 7952a93 | met |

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
`make eco` (the last repair on the routed layout, which writes
`build/flow/final.odb`), `make gds`, `make views-handoff` (hand-off views
under `build/handoff/`) and `make layout-picture`. Each saves its database
under `build/flow/` and is redone when the content of its inputs changes.
`build/` may be a link to a cache folder.

The checks are `make check-floorplan`, `make early`, `make bench`,
`make test`, `make own-checks` and `make signoff`, which builds to GDS and
the hand-off views, runs `signoff run signoff/edp_rx.toml` with both modes
at every corner and then the project's own scripts (utilization, skew and
insertion delay per domain with the shift-mode spread of `test_clk`, the
Gray bus report, the scan shift simulation and the four-state reset
simulation). Only SIGNOFF PASS from the `signoff` command is sign-off.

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
| `doc/` | specification, ports and registers, integration notes, design review, verification plan |
| `runs/` | the runs table and a record of each run that decided something |

# ECO round with the electrical repair
# The func session of the second ECO round: flow/eco.tcl as it stands, with the electrical
# repair of flow/electrical.tcl run on the extracted parasitics just ahead of its timing
# repair, so that the timing repair sees the new buffers and sizes. eco.tcl is wrapped
# here and not edited, so that the first round, which runs it alone, keeps its inputs.
source flow/electrical.tcl
rename repair_timing stock_repair_timing
proc repair_timing {args} {
  electrical_repair
  stock_repair_timing {*}$args
}
source flow/eco.tcl

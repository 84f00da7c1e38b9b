# shift round with the test_clk branches balanced again
# The shift session of the second ECO round: flow/eco.tcl as it stands, with the test_clk
# padding cells swapped on the extracted parasitics just ahead of its hold repair
# (clock_balance::balance_shift in flow/clock_balance.tcl), so that the hold repair sees the
# balanced branches. eco.tcl is wrapped and not edited, so that the first round keeps its inputs.
source flow/clock_balance.tcl
rename repair_timing stock_repair_timing
# The swaps come after eco.tcl's estimate and SPEF, and in run l12's shift session the hold
# repair then stopped with EST-0104 (inconsistent parasitics state); in the func session
# repair_design runs between them. So the nets are estimated again and the extracted
# parasitics read over the estimate once more, as at the start of eco.tcl; the swaps keep
# every net, so the SPEF still holds each one.
proc repair_timing {args} {
  clock_balance::balance_shift
  estimate_parasitics -placement
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::parasitics/edp_rx_$corner.spef
  }
  stock_repair_timing {*}$args
}
source flow/eco_touched.tcl
source flow/eco.tcl

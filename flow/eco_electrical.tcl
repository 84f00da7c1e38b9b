# ECO round with the clock balance and the electrical repair
# The func session of the second ECO round: flow/eco.tcl as it stands, with three steps on
# the extracted parasitics run just ahead of its timing repair, so that the timing repair
# sees their result: register clock pins on inner nets of the tree move to a leaf buffer
# beside them and the clock branches are balanced again (flow/clock_balance.tcl), and the
# slew and capacitance misses are repaired with a margin (flow/electrical.tcl). eco.tcl is
# wrapped here and not edited, so that the first round, which runs it alone, keeps its inputs.
source flow/clock_balance.tcl
source flow/electrical.tcl
rename repair_timing stock_repair_timing
proc repair_timing {args} {
  clock_balance::sinks_to_leaves
  clock_balance::balance
  electrical_repair
  stock_repair_timing {*}$args
}
source flow/eco_touched.tcl
source flow/eco.tcl

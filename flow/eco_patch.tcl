# ECO patch round: slew and capacitance misses of the second round's own layout
# The second round repairs slew and capacitance on the extracted parasitics of the first
# round's layout, and its own rerouting then moves a few nets again. On run l16's final
# layout sign-off found one net over its limits, u_hs_link_status.dst_data[233] (1.503 ns
# of slew at ss against 1.498 at its driver's Q, and 163.3 fF against 163), which the
# second round had left within its margins. This round runs on the extracted parasitics
# of the second round's layout and repairs only the pins over a limit within the
# electrical repair's margins (flow/electrical.tcl): their drivers are sized up, or
# buffered at their largest, and their nets rerouted. Neither the design repair nor the
# timing repair runs. SRAM address and write-mask pins over 90% of their limit get a
# buffer beside them (repair_sram_pins), and clock nets are only counted. Where no pin is
# over, nothing is rerouted and the layout is written again as it came.
# eco.tcl is wrapped and not edited, so that the earlier rounds keep their inputs.
source flow/electrical.tcl
# buffers of this round take names that the second round's repair has not used
set electrical_drive_count 100000
set electrical_sram_base 100000
rename repair_design stock_repair_design
proc repair_design {args} {
  puts "eco patch: no design repair in this round"
}
rename repair_timing stock_repair_timing
proc repair_timing {args} {
  margin_repair "eco patch"
  puts "eco patch: [llength [electrical_violators]] pins over a slew or capacitance limit after the repair, on the\
    parasitics of the session"
  set faults [connectivity_faults]
  if {[llength $faults] > 0} {
    error "eco patch: the netlist has [llength $faults] connectivity faults after the repair, first [lrange $faults 0 4]"
  }
}
source flow/eco_touched.tcl
source flow/eco.tcl

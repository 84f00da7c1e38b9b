source flow/common.tcl

read_db $out/route_repaired.odb

# fill
# Decaps and fill went in before detailed routing. Any gap left since then takes plain fill
# cells, which carry only the rails and so are safe beside finished wires.
filler_placement -prefix FILLER_ {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose -report_file_name $reports/finish_placement.rpt

set misses [unconnected_supplies]
if {[llength $misses] > 0} {
  puts "finish: FAIL [llength $misses] supply pins off their net, first [lrange $misses 0 9]"
  exit 1
}

# cell counts
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match *decap* [$master getName]]} {
    set kind decap
  } else {
    set kind [string tolower [$master getType]]
  }
  dict incr counts $kind
}
set summary [open $reports/finish_summary.rpt w]
dict for {kind count} $counts {
  puts $summary [format "%-16s %7d" $kind $count]
}
tee -variable area -quiet report_design_area
puts $summary $area
close $summary
puts [read [open $reports/finish_summary.rpt]]

write_db $out/finish.odb
puts "finish: $out/finish.odb"

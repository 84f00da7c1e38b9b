source flow/common.tcl

# modes
# The func round repairs the finished layout and writes the final database. The shift round
# then repairs hold in scan shift on that database, since the shift SDC alone times the scan
# paths and test_si, and writes it again. Each round is a session of its own, because one
# session holds one mode's constraints.
set mode [env_or ECO_MODE func]
switch $mode {
  func {
    set input $out/finish.odb
    set sdc $func_sdc
    set tag eco
  }
  shift {
    set input $out/final.odb
    set sdc constraints/shift.sdc
    set tag eco_shift
  }
  default {
    error "eco: ECO_MODE is func or shift, not $mode"
  }
}
set source [env_or ROUTE_FROM cts]
read_db $input
read_constraints $sdc $source
routing_layers
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# extracted parasitics
# Estimates on the fitted wire model go in first and the SPEF over them, so that a net
# the repair changes is estimated again from its placement. Without an estimate the
# repair timed a changed net on the wire load model (EST-0027), without its wire: in run
# l5 it expected +0.064 ns of setup slack and the layout ended at -0.655 ns. The fillers
# are removed and the incremental global route opened before the estimate, since an edit
# after it leaves the estimator's state inconsistent (EST-0104).
remove_fillers
global_route -start_incremental
wire_model
estimate_parasitics -placement
set parasitics [env_or ECO_SPEF_DIR $out/extracted]
foreach corner {ss tt ff} {
  set spef $parasitics/edp_rx_$corner.spef
  if {![file exists $spef]} {
    error "eco: no parasitics for corner $corner at $spef"
  }
  read_spef -corner $corner $spef
}

proc violations {} {
  tee -variable checks -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [list \
    [format %.3f [worst_slack -max]] [format %.3f [total_negative_slack -max]] \
    [format %.3f [worst_slack -min]] [format %.3f [total_negative_slack -min]] \
    [regexp -all {VIOLATED} $checks]]
}
set before [violations]

# snapshot
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# repair
# ECO_REPAIR=0 leaves the repair out and writes the finished layout as the final one.
if {[env_or ECO_REPAIR 1] && $mode eq "func"} {
  # test_mode and test_se are constants in func, so neither buffer_ports nor repair_design
  # buffered them, and in run l4 test_mode reached the clock multiplexers' select pins at
  # 7.552 ns of slew at ss. Their case analysis is lifted for the design repair alone.
  unset_case_analysis [get_ports {test_mode test_se}]
  repair_design -max_wire_length $max_wire_um
  set_case_analysis 0 [get_ports {test_mode test_se}]
  swap_probe_cells
  repair_timing -setup -hold -hold_margin 0.03
  swap_probe_cells
} elseif {[env_or ECO_REPAIR 1]} {
  # shift setup has over 16 ns to spare, so hold repair may spend some of it
  repair_timing -hold -hold_margin 0.03 -allow_setup_violations
  swap_probe_cells
} else {
  puts "eco: ECO_REPAIR is 0, no repair"
}

# legalize new and resized cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/${tag}_placement.rpt

# nets to reroute
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set now [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
    dict set touched $name 1
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [$inst getName]
    if {[dict exists $cells $cell] && [lrange [dict get $cells $cell] 1 2] ne [$inst getLocation]} {
      dict set touched $name 1
      break
    }
  }
}
# nets whose pins lost their access points in an earlier session of this round
source flow/route_common.tcl
foreach net [access_nets $tag] {
  dict set touched [$net getName] 1
}
set removed 0
foreach name [dict keys $cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: [llength $changed] cells added or resized, $removed removed, [dict size $touched] nets to reroute"

# reroute
# Wires of every net whose pins changed or moved are destroyed, so that the incremental
# global route and the detailed router rebuild them from scratch.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt

# decaps and fill
# They go back before detailed routing, as in the route stage.
set decaps {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement -prefix DECAP_ $decaps
connect_supplies

# detailed route
# The router runs the repair stage's pass count. A pin without an access point (DRT-1231)
# ends the session, and the next one reroutes its net from the start (route_common.tcl).
# Markers and antenna nets left over count the whole layout, those from before the round too.
set violations 0
set antenna_nets 0
if {[dict size $touched] > 0} {
  set_thread_count [env_or ROUTE_THREADS 14]
  route_detailed $reports/${tag}_drc.rpt $tag
  set violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $reports/${tag}_antennas.rpt]
}

# antenna round
# New repair buffers left 12 nets over the ratio in run l1. Diodes go in within this
# session, right after the router, as in the route stage, whose in-session round took 120
# nets to 4. The repair stage's round in a session of its own did not converge.
set antenna_before $antenna_nets
if {$antenna_nets > 0 && [env_or ECO_ANTENNAS 1]} {
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 30
  filler_placement -prefix DECAP_ $decaps
  connect_supplies
  route_detailed $reports/${tag}_antenna_drc.rpt $tag
  set violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $reports/${tag}_antennas.rpt]
}
set misses [unconnected_supplies]

# report
# New nets carry no extracted parasitics, so the figures after the round hold only until
# the ECO database is extracted again.
set after [violations]
set summary [open $reports/${tag}_summary.rpt w]
puts $summary [format "%-34s %10s %10s" figure before after]
foreach label {"setup wns (ns)" "setup tns (ns)" "hold wns (ns)" "hold tns (ns)"
               "slew, load and fanout violations"} was $before now $after {
  puts $summary [format "%-34s %10s %10s" $label $was $now]
}
puts $summary "cells added or resized [llength $changed], removed $removed"
puts $summary "nets rerouted [dict size $touched]"
puts $summary "antenna nets after routing $antenna_before, after the antenna round $antenna_nets"
puts $summary "detailed route violations $violations, antenna nets $antenna_nets"
if {[dict size $touched] == 0} {
  puts $summary "nothing changed"
}
close $summary
puts [read [open $reports/${tag}_summary.rpt]]

# database, def and netlists
# The plain netlist leaves out cells without logic. The one with supplies keeps every cell,
# as layout versus schematic needs.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
  $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

# Like the routing stages, the round keeps its database when markers or antenna nets
# remain, so that sign-off shows each with its figure. A loose supply pin stops the flow.
if {[llength $misses] > 0} {
  puts "eco: FAIL [llength $misses] loose supply pins, first [lrange $misses 0 9]"
  exit 1
}
if {[dict size $touched] == 0} {
  puts "eco: nothing rerouted, so the markers and antenna nets of the routed layout stand uncounted"
} elseif {$violations > 0 || $antenna_nets > 0} {
  puts "eco: NOT CLEAN, $violations routing violations, $antenna_nets antenna nets"
} else {
  puts "eco: clean"
}

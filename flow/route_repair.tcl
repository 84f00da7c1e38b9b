source flow/common.tcl

read_db $out/route.odb
set_routing_layers -signal met1-met4 -clock met1-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_thread_count [env_or ROUTE_THREADS 14]
set block [ord::get_db_block]

# markers of the last routing pass
proc markers {report} {
  if {![file exists $report]} {
    error "route_repair: no router report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set found {}
  foreach {all sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    lappend found [list $sources [list $x0 $y0 $x1 $y1] $layer]
  }
  if {[regexp -all {violation type:} $text] != [llength $found]} {
    error "route_repair: $report has markers that could not be read"
  }
  return $found
}

# nets to reroute
# Each marker's own signal nets go, and so do the signal nets of every cell within 3 um of it,
# because the router must move neighbours to clear a spacing or a short.
proc nets_at {markers} {
  set block [ord::get_db_block]
  set names [dict create]
  set boxes {}
  foreach marker $markers {
    lassign $marker sources box layer
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        dict set names $name 1
      }
    }
    lappend boxes [lmap value $box {dbu $value}]
  }
  set margin [dbu 3.0]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$cell xMax] + $margin < $x0 || [$cell xMin] - $margin > $x1
          || [$cell yMax] + $margin < $y0 || [$cell yMin] - $margin > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set names [$net getName] 1
        }
      }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_repair: no net $name in the database"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# nets over the antenna ratio
proc antenna_nets {report count} {
  if {$count == 0} {
    return {}
  }
  if {![file exists $report]} {
    error "route_repair: no antenna report $report"
  }
  set channel [open $report]
  set names [regexp -all -inline -line {^Net: (\S+)} [read $channel]]
  close $channel
  set nets {}
  foreach {line name} $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "route_repair: no net $name in the database"
    }
    lappend nets $net
  }
  if {[llength $nets] != $count} {
    error "route_repair: $report names [llength $nets] nets, the check counted $count"
  }
  return $nets
}

# repair rounds
# Diodes need room, so the fill goes out for each round and back before the router runs.
set decaps {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set report $reports/route_drc.rpt
set antenna_report $reports/route_antennas.rpt
set left [llength [markers $report]]
set channel [open $reports/route_summary.rpt]
if {![regexp {antenna violations \(nets\) (\d+)} [read $channel] -> count]} {
  error "route_repair: no antenna count in $reports/route_summary.rpt"
}
close $channel
set antennas [antenna_nets $antenna_report $count]
puts "route_repair: $left markers and [llength $antennas] antenna nets after detailed routing"
set round 0
while {($left > 0 || [llength $antennas] > 0) && $round < 3} {
  incr round
  set nets [lsort -unique [concat [nets_at [markers $report]] $antennas]]
  puts "route_repair: round $round reroutes [llength $nets] nets"
  remove_fillers
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {[llength $antennas] > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
  }
  filler_placement -prefix DECAP_ $decaps
  connect_supplies
  set report $reports/route_repair_drc_$round.rpt
  detailed_route -output_drc $report -droute_end_iter [env_or ROUTE_PASSES 12] -verbose 1
  set left [drt::detailed_route_num_drvs]
  set antenna_report $reports/route_repair_antennas_$round.rpt
  file delete $antenna_report
  set antennas [antenna_nets $antenna_report [check_antennas -report_file $antenna_report]]
  puts "route_repair: round $round leaves $left markers and [llength $antennas] antenna nets"
}
set antenna_count [llength $antennas]

set summary [open $reports/route_repair.rpt w]
puts $summary "repair rounds $round"
puts $summary "detailed route violations $left"
puts $summary "antenna violations (nets) $antenna_count"
close $summary
puts [read [open $reports/route_repair.rpt]]

write_db $out/route_repaired.odb

if {$left > 0 || $antenna_count > 0} {
  puts "route_repair: FAIL $left routing violations, $antenna_count antenna nets"
  exit 1
}
puts "route_repair: clean"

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

# repair rounds
set report $reports/route_drc.rpt
set left [llength [markers $report]]
puts "route_repair: $left markers after detailed routing"
set round 0
while {$left > 0 && $round < 3} {
  incr round
  set nets [nets_at [markers $report]]
  puts "route_repair: round $round reroutes [llength $nets] nets"
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set report $reports/route_repair_drc_$round.rpt
  detailed_route -output_drc $report -verbose 1
  set left [drt::detailed_route_num_drvs]
  puts "route_repair: round $round leaves $left markers"
}
set antenna_nets [check_antennas -report_file $reports/route_repair_antennas.rpt]

set summary [open $reports/route_repair.rpt w]
puts $summary "repair rounds $round"
puts $summary "detailed route violations $left"
puts $summary "antenna violations (nets) $antenna_nets"
close $summary
puts [read [open $reports/route_repair.rpt]]

write_db $out/route_repaired.odb

if {$left > 0 || $antenna_nets > 0} {
  puts "route_repair: FAIL $left routing violations, $antenna_nets antenna nets"
  exit 1
}
puts "route_repair: clean"

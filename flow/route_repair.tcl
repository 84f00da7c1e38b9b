source flow/common.tcl

read_db $out/route.odb
routing_layers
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

# antenna_nets, reroute and route_detailed
source flow/route_common.tcl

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

# convergence
# A round must leave fewer markers and antenna nets together than the best database so far,
# or the rounds stop and the best one is kept. In run f1 the first round took 39 markers and
# 7 antenna nets to 18 and 51, and two more rounds of about half an hour each ended at 21
# and 48. Each round's database is written, so that the best can be kept.
set best_round 0
set best_count [expr {$left + [llength $antennas]}]
set best_left $left
set best_antennas [llength $antennas]
set round 0
# rounds
# None by default. A round rerouted the nets at l1's markers from a first pass of 18,599
# markers, and l4's 520 nets at the dense band west of the register block from 38,657, and
# neither ended better than detailed routing. The ECO's router, which follows on the whole
# layout, cleared l1's three markers (trial eco1).
set rounds [env_or REPAIR_ROUNDS 0]
while {($left > 0 || [llength $antennas] > 0) && $round < $rounds && $best_round == $round} {
  incr round
  set nets [lsort -unique [concat [nets_at [markers $report]] $antennas [access_nets route_repair]]]
  puts "route_repair: round $round reroutes [llength $nets] nets"
  remove_fillers
  reroute $nets
  filler_placement -prefix DECAP_ $decaps
  connect_supplies
  set report $reports/route_repair_drc_$round.rpt
  route_detailed $report route_repair
  set antenna_report $reports/route_repair_antennas_$round.rpt
  file delete $antenna_report
  if {[check_antennas -report_file $antenna_report] > 0} {
    # Diodes go in only after the router has run in this session. Inserted straight
    # after the incremental global route, as in run l1, they were followed by 18,599
    # markers, most of them on some 15 nets. Without them the same round began at 862
    # markers and ended with none.
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 30
    filler_placement -prefix DECAP_ $decaps
    connect_supplies
    set report $reports/route_repair_drc_${round}_antennas.rpt
    route_detailed $report route_repair
  }
  set left [drt::detailed_route_num_drvs]
  set antenna_report $reports/route_repair_antennas_$round.rpt
  file delete $antenna_report
  set antennas [antenna_nets $antenna_report [check_antennas -report_file $antenna_report]]
  puts "route_repair: round $round leaves $left markers and [llength $antennas] antenna nets"
  write_db $out/route_repair_$round.odb
  if {$left + [llength $antennas] < $best_count} {
    set best_round $round
    set best_count [expr {$left + [llength $antennas]}]
    set best_left $left
    set best_antennas [llength $antennas]
  } else {
    puts "route_repair: round $round is not better than round $best_round, the rounds stop"
  }
}
set left $best_left
set antenna_count $best_antennas

set summary [open $reports/route_repair.rpt w]
puts $summary "repair rounds $round, database of round $best_round kept (0: detailed routing itself)"
puts $summary "detailed route violations $left"
puts $summary "antenna violations (nets) $antenna_count"
close $summary
puts [read [open $reports/route_repair.rpt]]

if {$best_round == $round} {
  write_db $out/route_repaired.odb
} else {
  set kept [expr {$best_round == 0 ? "$out/route.odb" : "$out/route_repair_$best_round.odb"}]
  file copy -force $kept $out/route_repaired.odb
  puts "route_repair: $kept kept as $out/route_repaired.odb"
}

# Like detailed routing, the stage keeps its database when violations remain, so that the
# later stages and the sign-off run show every open item with its figure.
if {$left > 0 || $antenna_count > 0} {
  puts "route_repair: NOT CLEAN, $left routing violations, $antenna_count antenna nets"
} else {
  puts "route_repair: clean"
}

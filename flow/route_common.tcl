# procedures shared by the repair stage and the ECO round on a routed database

# nets over the antenna ratio
proc antenna_nets {report count} {
  if {$count == 0} {
    return {}
  }
  if {![file exists $report]} {
    error "route: no antenna report $report"
  }
  set channel [open $report]
  set names [regexp -all -inline -line {^Net: (\S+)} [read $channel]]
  close $channel
  set nets {}
  foreach {line name} $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "route: no net $name in the database"
    }
    lappend nets $net
  }
  if {[llength $nets] != $count} {
    error "route: $report names [llength $nets] nets, the check counted $count"
  }
  return $nets
}

# wires taken off the given nets, with new guides from the global router
proc reroute {nets} {
  if {[llength $nets] == 0} {
    return
  }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}

# detailed routing, again where a pin has lost its access point
# On a routed database the router can stop on a pin without an access point (DRT-1231).
# The net of that pin loses its wires and gets new guides, and the router runs again,
# at most five times; any other error, or a sixth stop, ends the stage.
proc route_detailed {report} {
  for {set attempt 1} {1} {incr attempt} {
    set log_file [file rootname $report]_attempt.log
    file delete $log_file
    if {![catch {tee -file $log_file [list detailed_route -output_drc $report \
        -droute_end_iter [env_or ROUTE_PASSES 12] -verbose 1]} message]} {
      return
    }
    if {$attempt > 5 || ![regexp {DRT-1231} $message]} {
      error "route: detailed routing stopped: $message"
    }
    set channel [open $log_file]
    set log [read $channel]
    close $channel
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $log]]
    set nets {}
    foreach line $pins {
      regexp {Pin (\S+)/(\S+) does not have access point} $line -> inst_name pin_name
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "route: no net at pin $inst_name/$pin_name"
      }
      lappend nets [$iterm getNet]
    }
    if {[llength $nets] == 0} {
      error "route: DRT-1231 without a pin name in the log"
    }
    puts "route: attempt $attempt stopped on a pin without access, rerouting [llength $nets] nets"
    reroute [lsort -unique $nets]
  }
}

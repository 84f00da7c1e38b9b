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

# nets whose pins lost their access points in an earlier session of this stage
# The file is written by route_detailed below, and read back by the next session.
proc access_nets_file {tag} {
  return $::out/${tag}_access_nets.txt
}

proc access_nets {tag} {
  set file [access_nets_file $tag]
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set names [lsort -unique [split [string trim [read $channel]] "\n"]]
  close $channel
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "route: net $name of $file is not in the database"
    }
    lappend nets $net
  }
  puts "route: [llength $nets] nets from $file are rerouted from the start"
  return $nets
}

# detailed routing, once a session
# On a routed database the router can stop on a pin without an access point (DRT-1231).
# The stopped router leaves the session's database without most of its wires: in run l4
# the ECO's second attempt in the same session began at 40,031 markers, against 4,064 at
# the same point of the first, and the repair stage's at 38,657. So no attempt follows in
# the session. The nets of those pins are added to the stage's list, the session ends with
# exit code 3, and the stage's make rule (flow/sessions.sh) starts a fresh session, which
# reroutes those nets from the start with the others. Any other error ends the stage.
proc route_detailed {report tag} {
  set log_file [file rootname $report]_attempt.log
  file delete $log_file
  if {![catch {tee -file $log_file [list detailed_route -output_drc $report \
      -droute_end_iter [env_or ROUTE_PASSES 12] -verbose 1]} message]} {
    return
  }
  if {![regexp {DRT-1231} $message]} {
    error "route: detailed routing stopped: $message"
  }
  set channel [open $log_file]
  set log [read $channel]
  close $channel
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $log]]
  set names {}
  foreach line $pins {
    regexp {Pin (\S+)/(\S+) does not have access point} $line -> inst_name pin_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route: no net at pin $inst_name/$pin_name"
    }
    lappend names [[$iterm getNet] getName]
  }
  if {[llength $names] == 0} {
    error "route: DRT-1231 without a pin name in the log"
  }
  set channel [open [access_nets_file $tag] a]
  puts $channel [join [lsort -unique $names] "\n"]
  close $channel
  puts "route: detailed routing stopped on [llength [lsort -unique $names]] pins without access, their nets go to [access_nets_file $tag] for a fresh session"
  exit 3
}

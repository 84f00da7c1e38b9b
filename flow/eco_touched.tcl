# nets of cells whose master changed in place, rerouted too
# eco.tcl reroutes a net when its pins change or one of its cells moves. A cell swapped for
# another master keeps its pins and, when it still fits, its place, so its nets kept their old
# wires, which end where the old master's pins were. In run l12 the shift session swapped
# seven test_clk padding cells in place and rerouted nothing, and sign-off found the 14 nets
# on them open. Here the nets of every cell whose master differs from eco.tcl's snapshot
# join its list of nets to reroute, and their wires are destroyed, just ahead of the
# incremental global route that the list feeds. eco.tcl is wrapped and not edited, so that
# the first round keeps its inputs.
rename global_route stock_global_route
proc global_route {args} {
  if {"-end_incremental" in $args} {
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![dict exists $::cells $name] || [lindex [dict get $::cells $name] 0] eq [[$inst getMaster] getName]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $::touched [$net getName]]} {
          continue
        }
        dict set ::touched [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        incr added
      }
    }
    puts "eco: $added nets of cells swapped in place added to the nets to reroute, [dict size $::touched] in all"
  }
  stock_global_route {*}$args
}

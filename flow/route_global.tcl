source flow/common.tcl

# the clock tree stage feeds routing once it exists, placement before that
set source [env_or ROUTE_FROM cts]
read_db $out/$source.odb

# constraints
# The router finds the clock nets, which keep to met3 and met4, and the critical nets only
# through the timer. Without them run l1 routed 0 clock nets as clocks, and its lclk skew
# grew from 0.661 ns on estimated wires to 1.428 ns extracted.
read_constraints $func_sdc $source

routing_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# capacity kept back per layer
# met1 keeps most of its tracks for pin access. At 0.45 the global router put 30% of its
# demand on met1, and detailed routing stalled on met1 shorts, so horizontal runs go to met3.
# met2 loses room to the vias down to met1. With 0.70, 0.35, 0.10 and 0.10 the tree of run l1
# (the tracker's redesign added 893 cells to the dense east of the middle band) ended global
# routing with 366 overflows, 263 of them on met4, after 50 iterations and ten minutes; with
# 0.60, 0.30, 0.05 and 0.05 the same tree routed without overflow in 48 s on 4.62 m of wire
# (trial grt_b), and met1 took 36% of its capacity against 41% before.
# Run l19's two placements overflowed 58 and 63 times with those, almost all on met3 and met4,
# which keep only 5% back, at the south-east corner of the east slice, at the corner of the
# register block's region and on the slices' north edges. On the second one, 0.60 and 0.20
# (trial g1) left 29 on met3 and met4, and 0.55 and 0.25 (trial g2) routed without overflow on
# 4.66 m of wire, with met1 at 36% of its capacity and 32% of the demand.
foreach layer {met1 met2 met3 met4} adjustment [env_or ROUTE_ADJUSTMENTS {0.55 0.25 0.05 0.05}] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# Congestion is allowed here only so that the overflow can be read and the database kept
# for the picture. Detailed routing never starts on an overflow.
proc overflow {log} {
  set total ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical all]} {
      set total $all
    }
  }
  if {$total eq ""} {
    error "route: no congestion table in the global router's output"
  }
  return $total
}

tee -variable global_log [list global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports/route_congestion.rpt]
set global_overflow [overflow $global_log]
puts "route: global route overflow $global_overflow"

# antenna repair
# A margin of 30% leaves room for the wires that detailed routing adds on the way.
tee -variable antenna_log {repair_antennas -iterations 5 -ratio_margin 30}
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}
puts "route: $diodes antenna diodes"
check_placement -verbose -report_file_name $reports/route_placement.rpt
set repair_overflow [overflow "$global_log\n$antenna_log"]

set summary [open $reports/route_global.rpt w]
puts $summary "source $source.odb"
puts $summary "global route overflow $global_overflow, after antenna repair $repair_overflow"
puts $summary "antenna diodes $diodes"
foreach line [split $global_log "\n"] {
  if {[regexp {GRT-0018} $line]} {
    puts $summary [string trim $line]
  }
}
close $summary
write_db $out/route_global.odb

if {$global_overflow > 0 || $repair_overflow > 0} {
  puts "route: FAIL global routing overflows ($global_overflow, $repair_overflow after antenna repair), see $reports/route_congestion.rpt and $out/route_global.odb"
  exit 1
}
puts "route: global routing without overflow"


source flow/common.tcl
source flow/clock_domains.tcl

read_db $out/cts_func.odb
read_libraries
set shift_sdc constraints/shift.sdc
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]

wire_model
routing_layers
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set roots [clock_roots]
set domains [clock_sinks]

proc mux_point {mux} {
  set box [$mux getBBox]
  return [list [um [$box xMin]] [um [$box yMin]]]
}

proc feed_mux {mux net} {
  set input [$mux findITerm A1]
  $input disconnect
  $input connect $net
}

# test_clk distribution
# test_clk enters on the east edge and must reach all seven root muxes, which lie
# along the south edge and at the north centre. A buffer at the pin feeds a repeated
# trunk to a hub at the south centre, which feeds a western hub and the pclk mux
# through the channel. The rclk3 mux takes the trunk repeater nearest to it.
set test_net [[$block findBTerm test_clk] getNet]
set pin_box [[lindex [[$block findBTerm test_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_y [um [$pin_box yMin]]
set east [expr {[um [$core xMax]] - 30.0}]
foreach iterm [$test_net getITerms] {
  $iterm disconnect
}
set test_root [plant_buffer test_clk_root $trunk_repeater $east $pin_y $test_net]
set lclk_mux [dict get $roots lclk]
set centre_x [lindex [mux_point $lclk_mux] 0]
set centre_y [expr {[lindex [mux_point $lclk_mux] 1] + 15.0}]
set trunk [plant_chain test_clk_trunk [list $east $pin_y] [list $centre_x $centre_y] $test_root]
set test_centre [plant_buffer test_clk_centre $trunk_repeater $centre_x $centre_y [lindex $trunk end 0]]
set rclk3_x [lindex [mux_point [dict get $roots rclk3]] 0]
set rclk3_feed [lindex [lsort -real -index 0 [lmap stop [concat [list [list $test_root $east]] $trunk] {
  list [expr {abs([lindex $stop 1] - $rclk3_x)}] [lindex $stop 0]}]] 0 1]
set west_x [expr {([lindex [mux_point [dict get $roots rclk0]] 0] + [lindex [mux_point [dict get $roots rclk1]] 0]) / 2}]
set chain [plant_chain test_clk_west_trunk [list $centre_x $centre_y] [list $west_x $centre_y] $test_centre]
set test_west [plant_buffer test_clk_west sky130_fd_sc_hd__clkbuf_8 $west_x $centre_y [lindex $chain end 0]]
set pclk_mux [dict get $roots pclk]
set north_point [list [lindex [mux_point $pclk_mux] 0] [expr {[lindex [mux_point $pclk_mux] 1] - 15.0}]]
set chain [plant_chain test_clk_channel [list $centre_x $centre_y] $north_point $test_centre]
set test_north [plant_buffer test_clk_north sky130_fd_sc_hd__clkbuf_8 {*}$north_point [lindex $chain end 0]]

set feeds [dict create rclk0 $test_west rclk1 $test_west rclk2 $test_centre lclk $test_centre \
  rclk3 $rclk3_feed aclk $test_root pclk $test_north]
dict for {domain net} $feeds {
  feed_mux [dict get $roots $domain] $net
}
detailed_placement

# branch padding
# Each domain keeps its own functional tree below its mux, so the trees' insertion
# differs by up to 2 ns. Delay cells ahead of each mux's A1 pin bring every domain's
# mean test_clk arrival at ss to within 0.15 ns of the latest one. A finer step only
# overshoots, since the smallest buffer adds about that much.
set domain_of {}
dict for {domain found} $domains {
  foreach iterm [dict get $found registers] {
    dict set domain_of "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]" $domain
  }
}

proc domain_arrivals {} {
  global domain_of
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set name [get_full_name $pin]
      if {![dict exists $domain_of $name]} {
        continue
      }
      dict for {corner time} $corners {
        dict lappend times [list [dict get $domain_of $name] $corner] [expr {$time * 1e9}]
      }
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set padding 0
for {set round 1} {$round <= 12} {incr round} {
  estimate_parasitics -placement
  set times [domain_arrivals]
  set means {}
  dict for {domain mux} $roots {
    dict set means $domain [mean [dict get $times [list $domain ss]]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set inserted 0
  dict for {domain value} $means {
    set gap [expr {$latest - $value}]
    puts [format "cts_shift: round %d %-6s mean %.3f ns, %.3f ns early" $round $domain $value $gap]
    if {$gap <= 0.15} {
      continue
    }
    if {$gap > 0.9} {
      set master sky130_fd_sc_hd__clkdlybuf4s50_2
    } elseif {$gap > 0.35} {
      set master sky130_fd_sc_hd__clkdlybuf4s25_2
    } else {
      set master sky130_fd_sc_hd__clkbuf_1
    }
    set mux [dict get $roots $domain]
    set input [$mux findITerm A1]
    set net [$input getNet]
    lassign [mux_point $mux] x y
    set padded [plant_buffer test_clk_pad_[incr padding] $master $x [expr {$y + 2.72 * (1 + $padding % 4)}] $net]
    $input disconnect
    $input connect $padded
    incr inserted
  }
  if {!$inserted} {
    break
  }
}
puts "cts_shift: $padding delay cells pad the test_clk branches"

# shift hold
# Scan data runs from each flop's Q to the next SCD, which exists as a path only in
# shift, so its hold is repaired here.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
detailed_placement
check_placement -verbose -report_file_name $reports/cts_shift_legal.rpt
estimate_parasitics -placement
write_db $out/cts.odb

# reports
set times [domain_arrivals]
set report [open $reports/cts_shift_spread.rpt w]
puts $report "test_clk arrival at the registers in shift (ns)"
puts $report [format "%-8s %-6s %6s %8s %8s %8s" domain corner sinks min max mean]
foreach corner {ss ff} {
  set means {}
  foreach domain [lsort [dict keys $roots]] {
    set values [dict get $times [list $domain $corner]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set means $domain [mean $values]
    puts $report [format "%-8s %-6s %6d %8.3f %8.3f %8.3f" $domain $corner [llength $values] $low $high [mean $values]]
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
  puts $report [format "spread of the domain means at %s: %.3f ns" $corner $spread]
}
puts $report ""
foreach {corner side} {ss max ss min ff max ff min} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  if {[llength $paths]} {
    puts $report [format "worst %s slack at %s in shift: %.3f ns" $label $corner [expr {[[lindex $paths 0] slack] * 1e9}]]
  } else {
    puts $report "worst $label slack at $corner in shift: no path"
  }
}
close $report
puts [read [open $reports/cts_shift_spread.rpt]]
report_checks -corner ff -path_delay min -group_path_count 3 -format full_clock_expanded > $reports/cts_shift_hold_ff.rpt

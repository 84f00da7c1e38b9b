source flow/common.tcl
source flow/clock_domains.tcl
source flow/chains.tcl

read_db $out/place.odb
read_libraries
read_sdc $func_sdc

set block [ord::get_db_block]
set domains [clock_sinks]

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# about one flop pitch, from the area that the registers cover
proc pitch {iterms} {
  set xs [lsort -real [lmap iterm $iterms {lindex [centre $iterm] 0}]]
  set ys [lsort -real [lmap iterm $iterms {lindex [centre $iterm] 1}]]
  set area [expr {max(1.0, ([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0]))}]
  return [expr {max(5.44, sqrt($area / [llength $iterms]))}]
}

# boustrophedon over columns one pitch wide, from east to west
proc westward {iterms} {
  set width [pitch $iterms]
  set east [tcl::mathfunc::max {*}[lmap iterm $iterms {lindex [centre $iterm] 0}]]
  set keyed {}
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    set column [expr {int(($east - $x) / $width)}]
    lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $iterm]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# bands of equal distance to a point, taken from the farthest, so that the segment
# comes to an end beside that point
proc towards {iterms point} {
  set width [pitch $iterms]
  set farthest [tcl::mathfunc::max {*}[lmap iterm $iterms {distance [centre $iterm] $point}]]
  set keyed {}
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    set band [expr {int(($farthest - [distance [list $x $y] $point]) / $width)}]
    lappend keyed [list $band [expr {$band % 2 ? $x + $y : -$x - $y}] $iterm]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# out along the northern half and back along the southern one, so that a segment
# entered from the east edge also ends there
proc loop {iterms point} {
  set sorted [lmap item [lsort -real -index 0 [lmap iterm $iterms {list [lindex [centre $iterm] 1] $iterm}]] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [westward [lrange $sorted $half end]] [towards [lrange $sorted 0 [expr {$half - 1}]] $point]]
}

# the n southernmost of the registers that lie east of x
proc take_southern {iterms count {west_edge -1e9}} {
  set keyed {}
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    if {$x >= $west_edge} {
      lappend keyed [list $y $iterm]
    }
  }
  if {[llength $keyed] < $count} {
    error "scan: only [llength $keyed] registers east of $west_edge um, $count wanted"
  }
  return [lmap item [lrange [lsort -real -index 0 $keyed] 0 [expr {$count - 1}]] {lindex $item 1}]
}

proc without {iterms taken} {
  set drop [dict create]
  foreach iterm $taken {
    dict set drop $iterm 1
  }
  return [lmap iterm $iterms {if {[dict exists $drop $iterm]} continue; set iterm}]
}

# the ordinary flop nearest the port, among the last band or so, ends the chain
proc end_beside {order point} {
  set best ""
  for {set i [expr {max(0, [llength $order] - 64)}]} {$i < [llength $order]} {incr i} {
    set iterm [lindex $order $i]
    if {![is_synchronizer [$iterm getInst]]} {
      set gap [distance [centre $iterm] $point]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $i]
      }
    }
  }
  if {$best eq ""} {
    error "scan: no ordinary register to end the chain"
  }
  set i [lindex $best 1]
  return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
}

proc port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]]]
}

proc domain_registers {domain} {
  return [dict get $::domains $domain registers]
}

# chain contents
# Every chain ends beside its test_so pin on the east edge. A lane chain runs west
# through its lane and comes back east through link registers, chains 4 to 6 and the
# pixel part of chain 7 loop out from the east and back, and the APB registers beside
# the pins end chains 6 and 7. The order of domains is fixed here, because the func SDC
# times each test_so against the clock of its chain's last domain (lclk for 0 to 5,
# aclk for 6 and 7).
set total 0
dict for {domain found} $domains {
  incr total [llength [dict get $found registers]]
}
set target [expr {round($total / 8.0)}]

set pixel_count [llength [domain_registers pclk]]
set link_apb [take_southern [domain_registers aclk] [expr {[llength [domain_registers aclk]] - ($target - $pixel_count)}]]
set pixel_apb [without [domain_registers aclk] $link_apb]

# The link registers nearest the ports are dealt out first, a few to each chain that
# ends on lclk, so that no such chain has to end far west of its port.
set port [port_point "test_so\[0\]"]
set nearest {}
foreach iterm [domain_registers lclk] {
  if {![is_synchronizer [$iterm getInst]]} {
    lappend nearest [list [distance [centre $iterm] $port] $iterm]
  }
}
set ending_count 16
set nearest [lmap item [lrange [lsort -real -index 0 $nearest] 0 [expr {6 * $ending_count - 1}]] {lindex $item 1}]
set ending {}
foreach iterm $nearest k [lrepeat $ending_count 0 1 2 3 4 5] {
  dict lappend ending $k $iterm
}
set link_left [without [domain_registers lclk] $nearest]

set segments [dict create]
for {set k 3} {$k >= 0} {incr k -1} {
  set lane [domain_registers rclk$k]
  set lane_west [lindex [lsort -real [lmap iterm $lane {lindex [centre $iterm] 0}]] 0]
  set tail [take_southern $link_left [expr {$target - [llength $lane] - $ending_count}] $lane_west]
  set link_left [without $link_left $tail]
  set tail [concat $tail [dict get $ending $k]]
  dict set segments $k [list rclk$k [westward $lane] lclk [towards $tail [port_point "test_so\[$k\]"]]]
}
set link_count [expr {([llength $link_left] + 2 * $ending_count - ($target - [llength $link_apb]) + 1) / 2}]
# The registers dealt out beside the ports come last, because the loop alone ends at the
# southern half's register nearest the port, which can lie far west of it.
foreach k {4 5} {
  set share [take_southern $link_left [expr {$link_count - $ending_count}]]
  set link_left [without $link_left $share]
  set port [port_point "test_so\[$k\]"]
  dict set segments $k [list lclk [concat [loop $share $port] [towards [dict get $ending $k] $port]]]
}
set ends [lmap k {6 7} {port_point "test_so\[$k\]"}]
dict set segments 6 [list lclk [loop $link_left [lindex $ends 0]] aclk [loop $link_apb [lindex $ends 0]]]
dict set segments 7 [list pclk [loop [domain_registers pclk] [lindex $ends 1]] aclk [loop $pixel_apb [lindex $ends 1]]]

# scan enable
set enable_net [[$block findBTerm test_se] getNet]
set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] scan_enable_buffer]
set enable_point [port_point test_se]
$enable_buffer setLocation [dbu [expr {[lindex $enable_point 0] - 20}]] [dbu [lindex $enable_point 1]]
$enable_buffer setPlacementStatus PLACED
set enable_loads [$enable_net getITerms]
set buffered_enable [odb::dbNet_create $block scan_enable]
foreach iterm $enable_loads {
  $iterm disconnect
  $iterm connect $buffered_enable
}
[$enable_buffer findITerm A] connect $enable_net
[$enable_buffer findITerm X] connect $buffered_enable

# stitching
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set latch_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set record [open $out/scan_chains.txt w]
puts $record "chain\tposition\tinstance\tdomain\tkind"
set summary {}
set latches {}

foreach chain [lsort -integer [dict keys $segments]] {
  set segment [dict get $segments $chain]
  set in_port "test_si\[$chain\]"
  set out_port "test_so\[$chain\]"

  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set from [port_point $in_port]
  $in_buffer setLocation [dbu [expr {[lindex $from 0] - 10}]] [dbu [lindex $from 1]]
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect [[$block findBTerm $in_port] getNet]
  set data [odb::dbNet_create $block scan_in_$chain]
  [$in_buffer findITerm X] connect $data

  set position 0
  set length 0
  set lockups 0
  set previous_domain ""
  set segment_count [expr {[llength $segment] / 2}]
  set index 0
  foreach {domain order} $segment {
    incr index
    if {$index == $segment_count} {
      set order [end_beside $order [port_point $out_port]]
    } elseif {[is_synchronizer [[lindex $order end] getInst]]} {
      # The lockup latch after a segment takes the last flop's Q on its D, a load that the
      # func mode's scan enable does not switch off, so a synchronizer's first stage there
      # feeds more than its second stage. Run l23's placement ended chain 7's pclk segment on
      # u_clocks.u_pix_hs_p_rst.release_chain[0]_reg, and sign-off's crossings check failed.
      # The ordinary flop nearest that one, among the segment's last 64, ends it instead.
      set order [end_beside $order [centre [lindex $order end]]]
    }

    # lockup latch on the launching tree, beside the last flop before the boundary
    if {$previous_domain ne ""} {
      set last [lindex $previous_order end]
      set latch_name scan_lockup_${chain}_$previous_domain
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      set box [[$last getInst] getBBox]
      $latch setLocation [$box xMax] [$box yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect [$last getNet]
      set data [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm Q] connect $data
      puts $record "$chain\t[incr position]\t$latch_name\t$previous_domain\tlockup"
      lappend latches "$latch_name chain $chain, $previous_domain to $domain, beside [plain_name [$last getInst]]"
      incr lockups
    }

    foreach iterm $order {
      set inst [$iterm getInst]
      foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
          error "scan: [plain_name $inst]/$pin is already connected"
        }
      }
      [$inst findITerm SCD] connect $data
      [$inst findITerm SCE] connect $buffered_enable
      set q [$inst findITerm Q]
      set data [$q getNet]
      if {$data eq "NULL"} {
        set data [odb::dbNet_create $block scan_[string map {. _ \[ _ \] _} [plain_name $inst]]]
        $q connect $data
      }
      puts $record "$chain\t[incr position]\t[plain_name $inst]\t$domain\tflop"
      incr length
    }
    if {$index == 1} {
      set first [list [lindex $order 0] $domain]
    }
    set previous_domain $domain
    set previous_order $order
  }

  # test_so keeps its port buffer, which the RTL fed from a tie cell
  set out_net [[$block findBTerm $out_port] getNet]
  set out_buffer [[lindex [$out_net getITerms] 0] getInst]
  set tie_input [$out_buffer findITerm A]
  set tie_net [$tie_input getNet]
  $tie_input disconnect
  $tie_input connect $data
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    puts "scan: removing [plain_name $tie], which tied only test_so"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  lappend summary [list $chain [join [dict keys [dict create {*}$segment]] ,] $length $lockups \
    {*}$first [lindex $order end] $domain]
}
close $record

set unstitched 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && [$sce getNet] eq "NULL"} {
    incr unstitched
    puts "scan: [plain_name $inst] is on no chain"
  }
}
if {$unstitched} {
  error "scan: $unstitched scan cells are on no chain"
}

# repair and legalization
# The scan ports sit under case analysis in the functional SDC, and a constant net is
# never repaired, so the analysis is lifted for the enable and the chain inputs.
unset_case_analysis [get_ports test_se]
unset_case_analysis [get_ports test_si*]
set_dont_touch [get_nets test_clk]
# Without a wire model the estimate has no wire at all, and the 4 mm scan-out nets of
# the lanes were left unbuffered (run f1).
# Without the flow's don't-use list, this repair put a probe_p_8 on a chain link in run l20's
# placement, and the chain rules could not trace the chain through it.
wire_model
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_um
unset_dont_touch [get_nets test_clk]
connect_supplies

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose -report_file_name $reports/scan_legal.rpt

# reports
set report [open $reports/scan_chains.rpt w]
puts $report [format "%-6s %-11s %6s %8s  %-6s %12s  %-6s %12s" chain domains flops lockups first "um to si" last "um to so"]
foreach item $summary {
  lassign $item chain names length lockups first first_domain last last_domain
  puts $report [format "%-6s %-11s %6d %8d  %-6s %12.0f  %-6s %12.0f" $chain $names $length $lockups \
    $first_domain [distance [centre $first] [port_point "test_si\[$chain\]"]] \
    $last_domain [distance [centre $last] [port_point "test_so\[$chain\]"]]]
}
puts $report "\nfirst and last flops"
foreach item $summary {
  lassign $item chain names length lockups first first_domain last last_domain
  puts $report "  $chain  [plain_name [$first getInst]] ($first_domain), [plain_name [$last getInst]] ($last_domain)"
}
puts $report "\nlockup latches"
foreach latch $latches {
  puts $report "  $latch"
}
set fanout [llength [[$block findNet scan_enable] getITerms]]
puts $report "\nscan enable buffer drives [expr {$fanout - 1}] pins after repair"
close $report
puts [read [open $reports/scan_chains.rpt]]

write_db $out/scan.odb

# clock-pin slew and output-register spread, repaired in the closing ECO round
# Run l18's patched and closed layout failed two items of sign-off's clock check:
# - 109 register clock pins over 150 ps of slew at tt (185 ps worst), on six leaf nets of
#   clkbuf_8 with 15 to 24 registers each, whose own inputs came slow (0.26 to 0.64 ns at
#   tt) from the first builder buffer below spine taps 3 and 16 of lclk and tap 5 of aclk.
# - the lclk registers that drive output ports spread beyond 0.5 ns of their mean at ss:
#   pll_freq[22] at 3.474 ns against a mean of 4.03, eight of them over.
# The first procedure sizes up the clock buffer that drives each register clock pin over the
# limit less a margin at tt, and the one above it only where pins stay over, up to three
# levels. The second takes, for each clock, the
# registers that drive output ports (the test outputs aside) and gives each group of those
# more than spread_ns earlier than the latest at ss, group by group on their clock net,
# a clock buffer of its own beside them (at most group_max registers a buffer), from the
# padding ladder of flow/clock_balance.tcl,
# the one that brings the group's mean nearest target_ns before the latest. Both edit the
# netlist only; the ECO round around them legalizes the new and resized cells and reroutes
# their nets, and its timing repair runs after them.

namespace eval clock_close {
  variable slew_limit 0.150
  variable slew_margin 0.015
  # Run l18's first start sized up three levels at once (18 buffers) and moved whole
  # branches: the lclk registers spread by 1.213 ns after it (0.920 before), and registers
  # beside output and input ports came early (sign-off's port spread at 0.691 ns in lclk and
  # 0.655 in aclk). So a level above is sized up only where pins stay over.
  variable levels 3
  # registers behind one padding buffer; in that start a clkbuf_2 with six took them to
  # 232 ps of slew at tt
  variable group_max 3
  variable spread_ns 0.35
  variable target_ns 0.15
  # fast to slow
  variable ladder {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
  variable count 0
}

proc clock_close::register_clock_pins {} {
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set pins [get_full_name $pin] 1
  }
  return $pins
}

# pins over the clock-pin limit less the margin at tt, from the timer's own report
# A limit on the clock paths alone (set_max_transition -clock_path) listed none of run l18's
# 109 pins, so the limit goes on the design for the report, and only clock pins are kept.
proc clock_close::slow_clock_pins {} {
  variable slew_limit
  variable slew_margin
  set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
  set pins [limit_violators -max_slew tt]
  set_max_transition $::electrical_slew_limit [current_design]
  return [lmap pin $pins {expr {[on_clock_net $pin] ? $pin : [continue]}}]
}

proc clock_close::slow_register_pins {} {
  set registers [register_clock_pins]
  set pins {}
  foreach pin [slow_clock_pins] {
    if {[dict exists $registers $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_close::is_clock_buffer {cell} {
  return [regexp {^sky130_fd_sc_hd__clkbuf_\d+$} [get_property $cell ref_name]]
}

# the next clock buffer size; clkbuf_16, which the flow keeps from repair, drives the
# planted spines and serves here too
proc clock_close::larger_clock_buffer {cell} {
  set sizes {1 2 4 8 16}
  regexp {_(\d+)$} [get_property $cell ref_name] -> size
  set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
  return [expr {$next eq "" ? "" : "sky130_fd_sc_hd__clkbuf_$next"}]
}

proc clock_close::repair_slews {} {
  variable levels
  set before [llength [slow_register_pins]]
  set resized 0
  # level 1 sizes up the buffer that drives each pin over; where pins stay over, the next
  # level sizes up the buffer above that one
  for {set level 1} {$level <= $levels} {incr level} {
    set over [slow_register_pins]
    if {[llength $over] == 0} {
      break
    }
    set cells [dict create]
    foreach pin $over {
      set net [get_nets -of_objects [get_pins $pin]]
      set cell ""
      for {set up 1} {$up <= $level} {incr up} {
        set driver [driver_of $net]
        if {$driver eq ""} {
          set cell ""
          break
        }
        set cell [get_cells -of_objects $driver]
        if {![is_clock_buffer $cell]} {
          set cell ""
          break
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set net [get_nets -of_objects $input]
      }
      if {$cell ne ""} {
        dict set cells [get_full_name $cell] $cell
      }
    }
    set sized 0
    dict for {name cell} $cells {
      set larger [larger_clock_buffer $cell]
      if {$larger eq ""} {
        continue
      }
      replace_cell $cell $larger
      incr sized
    }
    puts "clock close: level $level, [llength $over] register clock pins over the margin at tt, [dict size $cells]\
      clock buffers, $sized sized up"
    incr resized $sized
  }
  puts "clock close: $before register clock pins over the margin at tt before, $resized clock buffers sized up,\
    [llength [slow_register_pins]] register clock pins over the margin after"
}

# drivers of clock nets over the slew or capacitance limit
# The electrical repair leaves clock nets to the tree. In run l20 the second placement pass
# drew lane 0's registers east, and the tree's root buffer rclk0_registers (clkbuf_8) stood
# 1.5 mm from the lane's clock mux (mux2_2): sign-off's electrical check found the mux
# output at 2.02 ns of slew and 255 fF at ss, against 1.495 ns and 186.8 fF. Each driver of
# a clock net with a pin over a limit at any corner, on the parasitics of the session and
# without the repair's margins, which would reach into the trees that balance holds, is
# sized up one step, a clock mux up to mux2_8 and a clock buffer up to clkbuf_16, for at
# most driver_rounds rounds.
namespace eval clock_close {
  variable driver_rounds 3
}

proc clock_close::larger_clock_driver {cell} {
  set name [get_property $cell ref_name]
  if {[regexp {^sky130_fd_sc_hd__mux2_(\d+)$} $name -> size]} {
    set sizes {1 2 4 8}
    set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
    return [expr {$next eq "" ? "" : "sky130_fd_sc_hd__mux2_$next"}]
  }
  if {[is_clock_buffer $cell]} {
    return [larger_clock_buffer $cell]
  }
  return ""
}

proc clock_close::repair_clock_drivers {} {
  variable driver_rounds
  set resized 0
  for {set round 1} {$round <= $driver_rounds} {incr round} {
    set cells [dict create]
    set pins [lmap pin [electrical_violators] {expr {[on_clock_net $pin] ? $pin : [continue]}}]
    foreach pin $pins {
      set driver [driver_of [get_nets -of_objects [get_pins $pin]]]
      if {$driver ne ""} {
        set cell [get_cells -of_objects $driver]
        dict set cells [get_full_name $cell] $cell
      }
    }
    set sized 0
    dict for {name cell} $cells {
      set larger [larger_clock_driver $cell]
      if {$larger eq ""} {
        puts "clock close: clock net driver $name ([get_property $cell ref_name]) has no larger size"
        continue
      }
      puts "clock close: clock net driver $name from [get_property $cell ref_name] to $larger"
      replace_cell $cell $larger
      incr sized
    }
    puts "clock close: round $round, [llength $pins] clock-net pins over a limit,\
      [dict size $cells] drivers, $sized sized up"
    incr resized $sized
    if {$sized == 0} {
      break
    }
    reload
  }
  return $resized
}

# register clock pins of a clock that start paths to output ports
proc clock_close::output_registers {clock} {
  set outputs [get_ports -quiet [lsearch -all -inline -not [lmap port [all_outputs] {get_full_name $port}] test_*]]
  set registers [register_clock_pins]
  set pins {}
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {[get_property $pin is_port] || ![dict exists $registers [get_full_name $pin]]} {
      continue
    }
    if {$clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend pins $pin
    }
  }
  return $pins
}

# An insert_buffer after replace_cell stopped with EST-0104 (inconsistent parasitics
# state), as the shift session's swaps had (flow/eco_shift.tcl). So after each batch of
# edits the nets are estimated again and the extracted parasitics read over the estimate
# once more, as at the start of eco.tcl; new nets keep their estimate.
proc clock_close::reload {} {
  estimate_parasitics -placement
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::parasitics/edp_rx_$corner.spef
  }
}

proc clock_close::mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc clock_close::spread_outputs {} {
  variable spread_ns
  variable target_ns
  variable ladder
  variable count
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [output_registers $name]
    if {[llength $pins] < 2} {
      continue
    }
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set on_net [dict create]
    foreach pin $pins arrival $arrivals {
      if {$arrival < $latest - $spread_ns} {
        dict lappend on_net [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    # groups of at most group_max registers on one net
    variable group_max
    set groups [dict create]
    dict for {net group} $on_net {
      for {set i 0} {$i < [llength $group]} {incr i $group_max} {
        dict set groups [list $net $i] [lrange $group $i [expr {$i + $group_max - 1}]]
      }
    }
    puts [format "clock close: %s, %d output registers from %.3f to %.3f ns at ss, %d groups earlier than %.3f" \
      $name [llength $pins] $earliest $latest [dict size $groups] [expr {$latest - $spread_ns}]]
    # the buffers first, then the parasitics again, then the ladder
    set buffers [dict create]
    dict for {key group} $groups {
      set net [lindex $key 0]
      set xs 0
      set ys 0
      foreach pin $group {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        incr xs $x
        incr ys $y
      }
      set location [list [um [expr {$xs / [llength $group]}]] [um [expr {$ys / [llength $group]}]]]
      set before [mean_arrival $group]
      incr count
      insert_buffer -net $net -load_pins [lmap pin $group {get_full_name $pin}] -buffer_cell [lindex $ladder 0] \
        -location $location -buffer_name close_port_clock_$count -net_name close_port_clock_net_$count
      # insert_buffer appends a number to the names, so the buffer is found as the new driver
      set driver [driver_of [get_nets -of_objects [lindex $group 0]]]
      if {$driver eq "" || [get_property [get_cells -of_objects $driver] ref_name] ne [lindex $ladder 0]} {
        error "clock close: insert_buffer put no [lindex $ladder 0] in front of [get_full_name [lindex $group 0]]"
      }
      [sta::sta_to_db_net [get_nets -of_objects $driver]] setSigType CLOCK
      dict set buffers [get_full_name [get_cells -of_objects $driver]] [list $net $group $before]
    }
    reload
    dict for {buffer entry} $buffers {
      lassign $entry net group before
      set best ""
      foreach cell $ladder {
        replace_cell [get_cells $buffer] $cell
        set cost [expr {abs([mean_arrival $group] - ($latest - $target_ns))}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $cell]
        }
      }
      replace_cell [get_cells $buffer] [lindex $best 1]
      puts [format "clock close: %s, %d registers on %s from %.3f to %.3f ns mean behind %s" \
        $name [llength $group] $net $before [mean_arrival $group] [lindex $best 1]]
    }
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    puts [format "clock close: %s, output registers from %.3f to %.3f ns at ss after" $name \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  puts "clock close: [llength [slow_register_pins]] register clock pins over the margin at tt after the spread"
}

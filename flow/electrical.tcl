# electrical repair on extracted parasitics
# After two ECO rounds, run l6 still broke the slew limit on 297 pins at ss and the
# capacitance limit on 30. repair_design leaves two kinds of them, which these procedures
# take in turn:
# - SRAM address and write-mask pins, held to 0.1 ns by the run-time SRAM views. On run
#   l9's finished layout repair_design left 127 of them at about 0.2 ns, each fed by a
#   clkbuf_1 or clkbuf_2 that it had put in as a wire repeater. Each such pin gets a
#   buf_6 of its own: its driver is swapped for one where it is a buffer that feeds that
#   pin alone, and one is inserted beside the pin otherwise.
# - nets whose extracted load is more than their driver can take, such as scan flops
#   whose Q also feeds the next flop's SCD across a block. Their drivers are sized up one
#   step within their family, and a driver at its largest gets a buf_8 after it, in up to
#   three passes.
# The procedures edit the netlist only; the ECO round around them legalizes the new and
# resized cells and reroutes their nets.

set electrical_buffer sky130_fd_sc_hd__buf_6

# pins over a limit at a corner, as pin names, from the timer's own report
# A line that names a violation and does not parse stops the repair.
proc limit_violators {check corner} {
  tee -variable ::electrical_report -quiet [list report_check_types $check -corner $corner -violators]
  set pins {}
  foreach line [split $::electrical_report "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      error "electrical: cannot read the line '$line' of report_check_types $check"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc electrical_violators {} {
  set pins {}
  foreach corner {ss tt ff} {
    lappend pins {*}[limit_violators -max_slew $corner] {*}[limit_violators -max_capacitance $corner]
  }
  if {$::electrical_sram_active} {
    lappend pins {*}[sram_reads_near_limit $::electrical_sram_fraction]
  }
  return [lsort -unique $pins]
}

proc is_sram_pin {pin} {
  set object [get_pins -quiet $pin]
  return [expr {$object ne "" && [string match sky130_sram_* [get_property [get_cells -of_objects $object] ref_name]]}]
}

# an SRAM input: its read data outputs are held to their capacitance limit by the driver
# repair below, with a buffer after them
proc is_sram_input {pin} {
  return [expr {[is_sram_pin $pin] && [get_property [get_pins $pin] direction] eq "input"}]
}

# the flow's dont_use list, which set_dont_use does not show as a property
proc kept_out {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_buffer {cell} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [get_property $cell ref_name]]
}

proc driver_of {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

# a pin on a net of the clock trees, which the tree stage and flow/clock_balance.tcl own
# With the margins below, the east lclk trunk (clkbuf_16, 0.68 pF, 1.36 ns at ss on run l11's
# first-round database) came over the limit in the session, and the repair put a buf_8 after
# its driver. The repair leaves such pins alone and counts them.
proc on_clock_net {pin} {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    return 0
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return 0
  }
  return [expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]
}

proc without_clock_pins {pins} {
  set kept {}
  set skipped 0
  foreach pin $pins {
    if {[on_clock_net $pin]} {
      incr skipped
    } else {
      lappend kept $pin
    }
  }
  if {$skipped > 0} {
    puts "electrical: $skipped pins on clock nets left to the clock tree"
  }
  return $kept
}

proc net_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# a point 4 um outside the SRAM edge nearest the pin
proc beside_sram {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [[$iterm getInst] getBBox]
  set gap [dbu 4.0]
  set sides [list \
    [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $gap}] $y] \
    [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $gap}] $y] \
    [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $gap}]] \
    [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance px py
  return [list [um $px] [um $py]]
}

# the Manhattan distance between two pins in um
proc pin_distance {from to} {
  set a [[sta::sta_to_db_pin $from] getBBox]
  set b [[sta::sta_to_db_pin $to] getBBox]
  set dx [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2}]
  set dy [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2}]
  return [um [expr {$dx + $dy}]]
}

# An SRAM pin fed by a single-load buffer of the electrical kind further away than this
# gets another one beside it.
set electrical_sram_near 20.0
# the first number of the buffers' names, which a later round sets past the earlier ones'
set electrical_sram_base 0

proc repair_sram_pins {pins} {
  set swapped 0
  set inserted 0
  foreach pin $pins {
    if {![is_sram_input $pin]} {
      continue
    }
    set pin [get_pins $pin]
    set net [get_nets -of_objects $pin]
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "electrical: [get_full_name $pin] has no single driver"
    }
    set cell [get_cells -of_objects $driver]
    if {[is_buffer $cell] && [llength [net_loads $net]] == 1} {
      if {[get_property $cell ref_name] ne $::electrical_buffer} {
        replace_cell $cell $::electrical_buffer
        incr swapped
        continue
      }
      # a buffer of that kind already: a near one is sized up, a far one gets another
      # beside the pin
      if {[pin_distance $driver $pin] <= $::electrical_sram_near} {
        set larger [larger_cell $cell]
        puts "electrical: [get_full_name $pin] is fed by [get_full_name $cell], a $::electrical_buffer\
          [format %.1f [pin_distance $driver $pin]] um away, sized up to '$larger'"
        if {$larger ne ""} {
          replace_cell $cell $larger
          incr swapped
        }
        continue
      }
    }
    insert_buffer -net [get_full_name $net] -load_pins [get_full_name $pin] \
      -buffer_cell $::electrical_buffer -location [beside_sram $pin] \
      -buffer_name electrical_sram_[expr {$::electrical_sram_base + [incr inserted]}]
  }
  puts "electrical: SRAM pins, $swapped drivers swapped for $::electrical_buffer or larger, $inserted buffers inserted"
}

# the next larger cell of the same function that repair may use
proc larger_cell {cell} {
  set name [get_property $cell ref_name]
  if {![regexp {^(sky130_fd_sc_hd__.+)_(\d+)$} $name -> family size]} {
    return ""
  }
  set best ""
  foreach candidate [get_lib_cells -quiet */${family}_*] {
    set candidate_name [get_name $candidate]
    if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $candidate_name -> candidate_size]} {
      continue
    }
    if {$candidate_size <= $size || [kept_out $candidate_name]} {
      continue
    }
    if {$best eq "" || $candidate_size < [lindex $best 0]} {
      set best [list $candidate_size $candidate_name]
    }
  }
  return [lindex $best 1]
}

proc upsize_drivers {pins} {
  set cells [dict create]
  set sram_outputs [dict create]
  foreach pin $pins {
    if {[is_sram_input $pin]} {
      continue
    }
    set pin_object [get_pins -quiet $pin]
    if {$pin_object eq ""} {
      # a port
      continue
    }
    set net [get_nets -quiet -of_objects $pin_object]
    if {$net eq ""} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[string match sky130_sram_* [get_property $cell ref_name]]} {
      # SRAM read data over its load limit: a buf_4 beside the pin takes all its loads
      dict set sram_outputs [get_full_name $driver] $driver
      continue
    }
    dict set cells [get_full_name $cell] $cell
  }
  dict for {name driver} $sram_outputs {
    insert_buffer -net [get_full_name [get_nets -of_objects $driver]] -buffer_cell sky130_fd_sc_hd__buf_4 \
      -location [beside_sram $driver] -buffer_name electrical_read_[incr ::electrical_drive_count]
  }
  set resized 0
  set buffered 0
  dict for {name cell} $cells {
    set larger [larger_cell $cell]
    if {$larger ne ""} {
      replace_cell $cell $larger
      incr resized
      continue
    }
    # a driver at its largest gets a buf_8 beside it that takes over all its loads
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq "" || [llength [net_loads $net]] == 0} {
        continue
      }
      set location [[sta::sta_to_db_inst $cell] getLocation]
      insert_buffer -net [get_full_name $net] -buffer_cell sky130_fd_sc_hd__buf_8 \
        -location [list [um [lindex $location 0]] [um [lindex $location 1]]] \
        -buffer_name electrical_drive_[incr ::electrical_drive_count]
      incr buffered
    }
  }
  puts "electrical: [dict size $cells] drivers of violating nets, $resized sized up, $buffered buffered at their largest,\
    [dict size $sram_outputs] SRAM outputs buffered"
  return [expr {$resized + $buffered + [dict size $sram_outputs]}]
}
set electrical_drive_count 0

# every signal net with one driver and every input on a driven net
# In run l10 the repair took SRAM read data pins for inputs and put a buffer in front of
# them, which left six nets with two drivers and six inputs undriven; sign-off's structure
# check found them. This stops the session on such a netlist instead.
proc connectivity_faults {} {
  set faults {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers [llength [$net getBTerms]]
    set inputs 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    if {$drivers > 1 && [llength [$net getBTerms]] == 0} {
      lappend faults "[$net getName]: $drivers drivers"
    } elseif {$drivers == 0 && $inputs > 0} {
      lappend faults "[$net getName]: $inputs inputs, no driver"
    }
  }
  return $faults
}

# margins under the limits while the repair runs
# The repair takes each pin to its limit on the parasitics of the session, and rerouting the
# changed nets then moves the figures a little. On run l11's final database three pins were
# over the 1.5 ns slew limit at ss by 0.25 ps (on one 600 um net of buf_4, place10084) and
# the packet SRAM's dout1[19] was at 29.71 fF against 27.56. So the repair works to 10%
# under the slew limit of the Liberty cells (1.5 ns, their default_max_transition; 689 pins
# on 107 nets lay between 1.35 and 1.5 ns at ss on l11), and the limit is set back after it,
# so that the round's report counts against the real limits.
# SRAM read data are judged on the net's total capacitance. In run l12 line-buffer slice 3's
# dout1[21] stood at 28.47 fF against 27.56 in sign-off and in this session's report_net
# alike, yet the session's own capacitance check did not list it, and set_max_capacitance
# on the SRAM outputs changed nothing in that check. So each read data net whose total
# capacitance at any corner, read from report_net, is over 75% of the limit is buffered
# beside its pin (34 of 448 pins on l12's final database).
set electrical_margin 0.10
set electrical_sram_fraction 0.75
set electrical_slew_limit 1.5
set electrical_sram_read_limit 0.02756
set electrical_sram_active 0

proc sram_outputs {} {
  return [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sky130_sram_*"] -filter "direction == output"]
}

# total capacitance of a net at a corner in pF, the larger of its rise and fall figures
proc net_total_capacitance {net corner} {
  tee -variable ::electrical_net_report -quiet [list report_net -corner $corner -digits 6 [get_full_name $net]]
  if {[regexp {Total capacitance: [0-9.eE+-]+-([0-9.eE+-]+)} $::electrical_net_report -> cap]
      || [regexp {Total capacitance: ([0-9.eE+-]+)} $::electrical_net_report -> cap]} {
    return $cap
  }
  error "electrical: cannot read the total capacitance of [get_full_name $net] at $corner"
}

# SRAM read data pins whose net is over the fraction of the limit at some corner
proc sram_reads_near_limit {fraction} {
  set pins {}
  foreach pin [sram_outputs] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [net_loads $net]] == 0} {
      continue
    }
    foreach corner {ss tt ff} {
      if {[net_total_capacitance $net $corner] > $fraction * $::electrical_sram_read_limit} {
        lappend pins [get_full_name $pin]
        break
      }
    }
  }
  return $pins
}

# SRAM address and write-mask pins within the margin of their 0.1 ns slew limit at any corner
# The timer holds these pins to the limit of the run-time SRAM views, which the margins
# above do not lower. Run l21's closing round left two of them just under it on its own
# parasitics, at 0.1028 and 0.1002 ns in sign-off, since upsize_drivers leaves SRAM inputs
# to repair_sram_pins and the round did not call it. So the margin repair lists every such
# pin whose worst slew is over 90% of the limit and hands it to repair_sram_pins.
set electrical_sram_slew_limit 0.1

proc sram_slew_limited_inputs {} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sky130_sram_*"] -filter "direction == input"] {
    if {[regexp {/(addr0|addr1|wmask0)\[\d+\]$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_worst_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {![string is double -strict $slew]} {
      error "electrical: cannot read $property of [get_full_name $pin]: '$slew'"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc sram_inputs_near_limit {fraction} {
  set pins {}
  set inputs [sram_slew_limited_inputs]
  if {[llength $inputs] == 0} {
    error "electrical: no SRAM address or write-mask pins found"
  }
  foreach pin $inputs {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      continue
    }
    if {[pin_worst_slew $pin] > $fraction * $::electrical_sram_slew_limit} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc electrical_margins {margin sram_active} {
  set_max_transition [expr {$::electrical_slew_limit * (1.0 - $margin)}] [current_design]
  set ::electrical_sram_active $sram_active
}

proc electrical_repair {} {
  puts "electrical: pins over a limit before the margins, [llength [electrical_violators]]"
  electrical_margins $::electrical_margin 1
  set pins [electrical_violators]
  puts "electrical: [llength $pins] pins over a slew or capacitance limit within the margins before the electrical repair"
  repair_sram_pins [without_clock_pins $pins]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pins [electrical_violators]
    puts "electrical: pass $pass, [llength $pins] pins over a limit"
    if {[upsize_drivers [without_clock_pins $pins]] == 0} {
      break
    }
  }
  puts "electrical: [llength [electrical_violators]] pins over a slew or capacitance limit within the margins after the electrical repair"
  electrical_margins 0.0 0
  puts "electrical: [llength [electrical_violators]] pins over a slew or capacitance limit after the electrical repair"
  set faults [connectivity_faults]
  if {[llength $faults] > 0} {
    error "electrical: the netlist has [llength $faults] connectivity faults after the repair, first [lrange $faults 0 4]"
  }
}

# SRAM address and write-mask pins over 90% of their limit, in up to two passes of
# repair_sram_pins, then the pins over a limit within the margins, their drivers sized up
# or buffered at their largest in up to three passes, with the limits set back after; the
# patch and closing
# rounds of the ECO run this alone, LABEL heading their lines
proc margin_repair {label} {
  puts "$label: pins over a limit before the margins, [llength [electrical_violators]]"
  electrical_margins $::electrical_margin 1
  for {set pass 1} {$pass <= 2} {incr pass} {
    set sram_pins [sram_inputs_near_limit [expr {1.0 - $::electrical_margin}]]
    puts "$label: SRAM pass $pass, [llength $sram_pins] address or write-mask pins over\
      [expr {1.0 - $::electrical_margin}] of their slew limit"
    if {[llength $sram_pins] == 0} {
      break
    }
    repair_sram_pins $sram_pins
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pins [without_clock_pins [electrical_violators]]
    puts "$label: pass $pass, [llength $pins] pins over a limit within the margins"
    if {[llength $pins] == 0 || [upsize_drivers $pins] == 0} {
      break
    }
  }
  electrical_margins 0.0 0
}

# setup and hold repair with a setup margin, then the figures and the netlist's connectivity,
# for the closing and final rounds, which wrap repair_timing as stock_repair_timing; LABEL
# heads their lines
# Buffer removal crashed the repair (signal 11 in its slew estimate, stitchTrees) on run
# l18's patched layout, so it is left out; sizing, pin swaps and buffering remain.
proc margin_timing_repair {label margin} {
  stock_repair_timing -setup -setup_margin $margin -hold -hold_margin 0.03 -skip_buffer_removal
  puts "$label: setup [format %.3f [worst_slack -max]] ns and hold [format %.3f [worst_slack -min]] ns after the\
    timing repair, [llength [electrical_violators]] pins over a slew or capacitance limit, on the parasitics of the session"
  set faults [connectivity_faults]
  if {[llength $faults] > 0} {
    error "$label: the netlist has [llength $faults] connectivity faults after the repair, first [lrange $faults 0 4]"
  }
}

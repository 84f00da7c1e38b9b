# ECO final round: setup misses that the closing round's own rerouting leaves
# The closing round times the nets that it changes on estimates from their placement, with
# the extracted parasitics for the rest. On run l23 it took setup at ss from -0.262 to
# +0.007 ns on those figures, and its own layout, extracted again, read -0.17 ns (sign-off
# -0.212 ns) on one endpoint, u_regs.apb_prdata[12]_reg/D, whose path runs through an
# a222oi_1 (a cell with no larger size) at 1.05 ns of slew into a long wire. This round
# reads the closing round's layout with its own extracted parasitics. Its func session puts
# a buf_4 beside each driver on a path under the setup margin whose output slew at its worst
# corner is over FINAL_SLOW_SLEW (0.9 ns) where the cell has no larger size that repair may
# use, taking all its loads, and then runs the timing repair with the setup margin of the
# closing round. Its shift session repairs hold in shift as the other rounds do. Neither
# the design repair nor the electrical repair runs: the closing round's figures hold for
# every net that this round leaves alone. eco.tcl is wrapped and not edited.
source flow/electrical.tcl
rename repair_design stock_repair_design
proc repair_design {args} {
  puts "eco final: no design repair in this round"
}

set final_buffer sky130_fd_sc_hd__buf_4
set final_buffer_count 0

# drivers of data nets on the paths under the margin, slow and at their largest
proc slow_drivers {margin slow} {
  set drivers [dict create]
  set ends 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    incr ends
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [on_clock_net [get_full_name $pin]]} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [string match sky130_sram_* [get_property $cell ref_name]]} {
        continue
      }
      if {[pin_worst_slew $pin] > $slow && [larger_cell $cell] eq ""} {
        dict set drivers [get_full_name $pin] $pin
      }
    }
  }
  puts "eco final: $ends endpoints under the setup margin of $margin ns, [dict size $drivers] slow drivers at their largest"
  return [dict values $drivers]
}

proc buffer_slow_drivers {drivers} {
  foreach driver $drivers {
    set net [get_nets -of_objects $driver]
    set cell [get_cells -of_objects $driver]
    set location [[sta::sta_to_db_inst $cell] getLocation]
    puts "eco final: [get_full_name $driver] ([get_property $cell ref_name], [format %.3f [pin_worst_slew $driver]] ns)\
      gets a $::final_buffer beside it for its [llength [net_loads $net]] loads"
    insert_buffer -net [get_full_name $net] -buffer_cell $::final_buffer \
      -location [list [um [lindex $location 0]] [um [lindex $location 1]]] \
      -buffer_name eco_final_[incr ::final_buffer_count]
  }
}

rename repair_timing stock_repair_timing
proc repair_timing {args} {
  if {$::mode ne "func"} {
    stock_repair_timing {*}$args
    return
  }
  set margin [env_or CLOSE_SETUP_MARGIN 0.1]
  puts "eco final: setup at ss before the repair [format %.3f [worst_slack -max]] ns, margin $margin ns"
  buffer_slow_drivers [slow_drivers $margin [env_or FINAL_SLOW_SLEW 0.9]]
  puts "eco final: setup at ss after the buffers [format %.3f [worst_slack -max]] ns"
  margin_timing_repair "eco final" $margin
}
source flow/eco_touched.tcl
source flow/eco.tcl

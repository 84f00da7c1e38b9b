source flow/common.tcl

set handoff [env_or HANDOFF_DIR build/handoff]
file mkdir $handoff
set source [env_or ROUTE_FROM cts]
set view [env_or VIEW abstract]
set rcx $::env(PDK_ROOT)/sky130A/libs.tech/openlane

read_db $out/[env_or VIEWS_FROM final].odb

proc read_constraints {sdc} {
  if {$::source eq "cts"} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {$::source eq "cts"} {
    set_propagated_clock [all_clocks]
  }
}

proc read_corner {lib} {
  read_liberty $::kit/sky130_fd_sc_hd/lib/$lib.lib
  foreach macro [list $::line_sram $::packet_sram] {
    read_liberty [sram_view $macro *.lib]
  }
}

# one corner a session
# With several corners loaded, the fast view took the slow clock-to-output, so each
# Liberty view and its parasitics come from a session that holds one corner alone.
# write_timing_model adds the clock port's driving cell to every arc, so the views are
# written from a copy of the SDC without set_driving_cell.
set corners {
  ss {sky130_fd_sc_hd__ss_100C_1v60 max}
  tt {sky130_fd_sc_hd__tt_025C_1v80 nom}
  ff {sky130_fd_sc_hd__ff_n40C_1v95 min}
}
if {[dict exists $corners $view]} {
  set corner $view
  lassign [dict get $corners $corner] lib rc
  read_corner $lib
  set channel [open $func_sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set bare $out/views_[file tail $func_sdc]
  set channel [open $bare w]
  puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
  close $channel
  read_constraints $bare

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx/rules.openrcx.sky130A.$rc.calibre
  write_spef $handoff/edp_rx_$corner.spef
  read_spef $handoff/edp_rx_$corner.spef

  if {[env_or VIEWS_LIBERTY 1]} {
    write_timing_model -library_name edp_rx_$corner $handoff/edp_rx_$corner.lib
  }
  report_wns > $handoff/edp_rx_$corner.slack.rpt
  report_tns >> $handoff/edp_rx_$corner.slack.rpt
  puts "views: $corner Liberty and SPEF in $handoff"
  exit 0
}

# constraints by mode
# The committed SDCs source the sign-off procedures (at_mean_arrival), so the hand-off copies are written out by
# the timer with every value resolved. Each mode takes a session of its own.
if {$view in {func shift}} {
  read_corner sky130_fd_sc_hd__tt_025C_1v80
  read_constraints constraints/$view.sdc
  write_sdc -no_timestamp $handoff/edp_rx_$view.sdc
  puts "views: $view constraints in $handoff"
  exit 0
}
if {$view ne "abstract"} {
  error "views: VIEW is ss, tt, ff, func, shift or abstract, not $view"
}

# abstract and netlists
write_abstract_lef -bloat_occupied_layers $handoff/edp_rx.lef
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
  $handoff/edp_rx.v
write_verilog -include_pwr_gnd $handoff/edp_rx_pg.v

# lane pin order
set block [ord::get_db_block]
set die [$block getDieArea]
set table [open $handoff/edp_rx_lane_pins.txt w]
puts $table [format "%-4s %-14s %-5s %10s %10s" lane pin edge x_um y_um]
for {set k 0} {$k < 4} {incr k} {
  set rows {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp "^(rx${k}_data\\\[\\d+\\\]|rclk$k|rx${k}_rst_n)\$" $name]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {$y < ([$die yMin] + [$die yMax]) / 2 ? "south" : "north"}]
    lappend rows [list $x $y $name $edge]
  }
  if {[llength $rows] != 42} {
    error "views: lane $k has [llength $rows] pins, not 42"
  }
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row x y name edge
    puts $table [format "%-4d %-14s %-5s %10.3f %10.3f" $k $name $edge [um $x] [um $y]]
  }
}
close $table
puts "views: LEF, netlists, SDCs and lane pin order in $handoff"

source flow/common.tcl

set corner [env_or CORNER ss]
set mode [env_or MODE func]
set handoff [env_or HANDOFF_DIR build/handoff]
set results [env_or OUT $handoff/checks]
set database [env_or DATABASE $out/final.odb]
file mkdir $results

set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}
if {![dict exists $libraries $corner] || $mode ni {func shift}} {
  error "liberty_arcs: CORNER is ss, tt or ff and MODE func or shift, not $corner $mode"
}
set spef $handoff/edp_rx_$corner.spef
foreach path [list $database $spef constraints/$mode.sdc] {
  if {![file exists $path]} {
    error "liberty_arcs: $path is missing"
  }
}

# arcs compared, a few on each interface
set arcs(func) {
  input  aclk  {apb_psel apb_penable apb_pwrite apb_paddr[2] apb_paddr[11] apb_pwdata[0] apb_pwdata[23]}
  input  rclk0 {rx0_data[0] rx0_data[39]}
  input  rclk1 {rx1_data[17]}
  input  rclk2 {rx2_data[22]}
  input  rclk3 {rx3_data[5] rx3_data[39]}
  output aclk  {apb_prdata[0] apb_prdata[31] apb_pready apb_pslverr}
  output pclk  {pix_data[0] pix_data[47] pix_de pix_hsync pix_vsync}
  output lclk  {pll_freq[0] pll_freq[23] pll_update irq}
}
set arcs(shift) {
  input  test_clk {test_si[0] test_si[3] test_si[7]}
  output test_clk {test_so[0] test_so[3] test_so[7] pix_de pll_update}
}

read_db $database
read_liberty $kit/sky130_fd_sc_hd/lib/[dict get $libraries $corner].lib
foreach macro [list $line_sram $packet_sram] {
  read_liberty [sram_view $macro *.lib]
}

# The committed constraints are read as sign-off reads them, less the drivers and the port
# delays. The views are written from the same state, and the arcs here take a delay of zero
# at the clock edge so that no budget or reference pin moves them.
set channel [open constraints/$mode.sdc]
set lines [split [read $channel] "\n"]
close $channel
set bare $results/liberty_arcs_$mode.sdc
set channel [open $bare w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s}] "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $bare
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
read_spef $spef

foreach {direction clock ports} $arcs($mode) {
  foreach port $ports {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}

# slack and arrival of the worst path, read at once because the next search frees the paths
proc worst_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [$end data_arrival_time]]
    }
  }
  return $worst
}

proc ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

# setup and hold from the slack with the data at the clock edge
proc measure_input {clock port} {
  set period [get_property [get_clocks $clock] period]
  set rows {}
  foreach edge {rise fall} {
    set setup [worst_end -path_delay max -${edge}_from [get_ports $port]]
    set hold [worst_end -path_delay min -${edge}_from [get_ports $port]]
    if {$setup eq "" || $hold eq ""} {
      lappend rows [list setup $edge - none] [list hold $edge - none]
      continue
    }
    lappend rows [list setup $edge - [format %.5f [expr {$period - [ns [lindex $setup 0]]}]]]
    lappend rows [list hold $edge - [format %.5f [expr {-[ns [lindex $hold 0]]}]]]
  }
  return $rows
}

# clock to output from the arrival at the port after the launching edge
proc measure_output {clock port load} {
  set rows {}
  foreach edge {rise fall} {
    set late [worst_end -path_delay max -${edge}_to [get_ports $port]]
    set early [worst_end -path_delay min -${edge}_to [get_ports $port]]
    if {$late eq "" || $early eq ""} {
      lappend rows [list clock_to_output $edge $load none] [list clock_to_output_min $edge $load none]
      continue
    }
    lappend rows [list clock_to_output $edge $load [ns [lindex $late 1]]]
    lappend rows [list clock_to_output_min $edge $load [ns [lindex $early 1]]]
  }
  return $rows
}

# load index points of the view either side of the SDC's load, and the output pin's capacitance
set view $handoff/[expr {$mode eq "func" ? "edp_rx_$corner.lib" : "edp_rx_shift_$corner.lib"}]
set channel [open $view]
set liberty [read $channel]
close $channel
set sdc_load 0.030

proc bracket {port} {
  set start [string first "pin(\"$port\")" $::liberty]
  if {$start < 0 || ![regexp -start $start {index_1\("([^"]+)"\)} $::liberty -> points]} {
    error "liberty_arcs: no load index for $port in $::view"
  }
  if {![regexp -start $start {capacitance\s*:\s*([0-9.]+)} $::liberty -> capacitance]} {
    error "liberty_arcs: no capacitance for $port in $::view"
  }
  set points [lmap point [split $points ","] {string trim $point}]
  set low [lindex $points 0]
  set high [lindex $points end]
  foreach point $points {
    if {$point <= $::sdc_load} {
      set low $point
    } elseif {$high == [lindex $points end] && $point < $high} {
      set high $point
    }
  }
  return [list $low $high $capacitance]
}

# with the block's derates, then without them as the views are written
# Outputs are loaded with the two points of the view's load index either side of the SDC's
# load, where its tables need no interpolation. A timer reading the view adds the output
# pin's capacitance (the block's own port net) to the load before the table lookup, so
# each port takes the point less that capacitance. A load set after the parasitics is
# timed wrongly until they are read again.
set figures {}
foreach condition {derated model} {
  if {$condition eq "model"} {
    unset_timing_derate
  }
  set rows {}
  foreach {direction clock ports} $arcs($mode) {
    if {$direction ne "input"} {
      continue
    }
    foreach port $ports {
      foreach row [measure_input $clock $port] {
        lappend rows [list $port $clock {*}$row]
      }
    }
  }
  foreach side {0 1} {
    set loads {}
    foreach {direction clock ports} $arcs($mode) {
      if {$direction ne "output"} {
        continue
      }
      foreach port $ports {
        lassign [bracket $port] low high capacitance
        set point [lindex [list $low $high] $side]
        if {$point <= $capacitance} {
          error "liberty_arcs: $port has $capacitance pF in $view, more than the load point $point pF"
        }
        dict set loads $port $point
        set_load [expr {$point - $capacitance}] [get_ports $port]
      }
    }
    read_spef $spef
    foreach {direction clock ports} $arcs($mode) {
      if {$direction ne "output"} {
        continue
      }
      foreach port $ports {
        foreach row [measure_output $clock $port [dict get $loads $port]] {
          lappend rows [list $port $clock {*}$row]
        }
      }
    }
  }
  foreach row $rows {
    lassign $row port clock arc edge load value
    dict set figures [list $port $clock $arc $edge $load] $condition $value
  }
}

set channel [open $results/liberty_arcs_${mode}_$corner.tsv w]
puts $channel "mode\tcorner\tport\tclock\tarc\tedge\tload_pf\tmodel_ns\tderated_ns"
dict for {key values} $figures {
  lassign $key port clock arc edge load
  puts $channel [join [list $mode $corner $port $clock $arc $edge $load [dict get $values model] [dict get $values derated]] "\t"]
}
close $channel
puts "liberty_arcs: [dict size $figures] arcs of $mode at $corner in $results/liberty_arcs_${mode}_$corner.tsv"

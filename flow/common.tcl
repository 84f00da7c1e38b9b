set kit $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set line_sram sky130_sram_2kbyte_1rw1r_32x512_8
set packet_sram sky130_sram_1kbyte_1rw1r_32x256_8

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist [env_or NETLIST build/flow/synth.v]
set func_sdc [env_or SDC constraints/func.sdc]
set views [env_or VIEWS build/views]
# the run-time copy of the cell LEF (flow/cell_view.tcl): the antenna cell without gate area
set cell_lef $views/sky130_fd_sc_hd.lef
if {![file exists $cell_lef]} {
  error "no $cell_lef: run make views"
}
set out [env_or FLOW_DIR build/flow]
set reports $out/reports
file mkdir $reports
set_thread_count [env_or NUM_THREADS 8]

# cells kept out of repair and the tree builder
# The pattern takes probec_p_8 as well as probe_p_8: in run l1 the ECO's repair used a
# probec_p_8 as a wire buffer, whose shapes up to met5 stayed off the supply grid.
# *_16 stays out because in the leaves and data paths the larger cell only adds input load
# and area (the planted trunks use clkbuf_16 by name). and2_0 stays out because its nitride
# poly cut (npc) leaves a notch of 0.16 um against the kit's rule of 0.27 um (npc.2) when any
# of the five decaps or one of 18 logic cells abuts it; scripts/npc_pairs.py lists the pairs
# (doc/reports/npc_pairs.txt), and the one npc.2 marker of run f1 was a decap_12 west of an
# and2_0. The only other cell in those pairs, conb_1, meets logic cells alone, and its
# padding of one site leaves room for a fill_1, which has no npc.
set dont_use_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__*_16
  sky130_fd_sc_hd__and2_0}

# libraries and constraints of a mode on a placed database
# Once the tree is built, its clocks are propagated.
proc read_constraints {sdc source} {
  read_libraries
  if {$source eq "cts"} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {$source eq "cts"} {
    set_propagated_clock [all_clocks]
  }
  wire_model
}

# probe cells out of the netlist
# repair_design put a probe_p_8 and a probec_p_8 into run l1's ECO as long-wire repeaters
# although both were set dont_use, which broke the grid check and the scan walk. Each is
# swapped for a buf_8, which has the same pins, ahead of legalization.
proc swap_probe_cells {} {
  set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_fd_sc_hd__probe* [[$inst getMaster] getName]]} {
      if {![$inst swapMaster $buffer]} {
        error "no buf_8 in place of [$inst getName] ([[$inst getMaster] getName])"
      }
      incr swapped
    }
  }
  puts "probe cells swapped for buf_8: $swapped"
  return $swapped
}

# the run-time copies under the views folder take precedence, because the kit's
# Liberty limits address and mask slew to 0.04 ns and its LEF has no antenna areas
proc sram_view {macro pattern} {
  set copies [lsort [glob -nocomplain $::views/$macro$pattern]]
  if {[llength $copies] > 0} {
    return [lindex $copies 0]
  }
  set stock [lsort [glob -nocomplain $::kit/sky130_sram_macros/[string trimleft [file extension $pattern] .]/$macro$pattern]]
  if {[llength $stock] == 0} {
    error "no view $macro$pattern in $::views or the kit"
  }
  puts "note: $macro uses the kit's [file tail [lindex $stock 0]], no run-time copy in $::views"
  return [lindex $stock 0]
}

proc read_lefs {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro [list $::line_sram $::packet_sram] {
    read_lef [sram_view $macro .lef]
  }
}

# sram views are typical only, so every corner takes the same one
proc read_libraries {} {
  define_corners ss tt ff
  set libs [list ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95]
  foreach {corner lib} $libs {
    read_liberty -corner $corner $::kit/sky130_fd_sc_hd/lib/$lib.lib
    foreach macro [list $::line_sram $::packet_sram] {
      read_liberty -corner $corner [sram_view $macro *.lib]
    }
  }
}

proc sram_cells {master} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend cells $inst
    }
  }
  return $cells
}

# order the line-buffer slices by the index in g_slice[m], whatever the escaping
proc slice_index {inst} {
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "cannot find the slice index in [$inst getName]"
  }
  return $index
}

proc line_buffer_srams {} {
  set pairs {}
  foreach inst [sram_cells $::line_sram] {
    lappend pairs [list [slice_index $inst] $inst]
  }
  set srams {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lappend srams [lindex $pair 1]
  }
  if {[llength $srams] != 6} {
    error "expected 6 instances of $::line_sram, found [llength $srams]"
  }
  return $srams
}

proc packet_memory {} {
  set srams [sram_cells $::packet_sram]
  if {[llength $srams] != 1} {
    error "expected 1 instance of $::packet_sram, found [llength $srams]"
  }
  return [lindex $srams 0]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# floorplan targets, shared with the floorplan check
set target_utilization 0.45
set aspect_ratio 4.0
set frozen_core_width 4621.16
set frozen_core_height 1156.00
set channel_um 60.0
set halo_um 10.0
set north_band_um 150.0
set sram_row_pitch_um 6.9
set sram_row_offset_um 0.8
set lane_pitch_um 1000.0
set lane0_centre_um 400.0
set signal_layers {met1 met2 met3 met4}

# Repair splits every net longer than this, so that no long net leans on antenna diodes
# for its drive (7,434 diodes went onto long nets at global routing in run r6).
set max_wire_um 800

# Clock nets route on met3 and met4, whose resistance per micron at the clock width is a
# fifth of met1's and a third of met2's. On the placement of trial x1 the global route
# with clock nets held there ended with less overflow than with every layer open to them
# (5,435 against 7,786).
proc routing_layers {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
}

proc connect_supplies {} {
  add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
  add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
  global_connect
}

# every supply pin of every instance must sit on the supply of its kind
proc unconnected_supplies {} {
  set misses {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set want [expr {$type eq "POWER" ? "vccd1" : "vssd1"}]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $misses
}

# wire model for estimated parasitics
# The technology LEF's area and edge capacitance (0.078 fF/um on met2, 0.086 on met3) is
# half of what extraction gives on this block's routing. The capacitance per micron here is
# the total wire capacitance of the extracted final database of run f1 over its routed
# length (672.6, 629.9 and 558.5 pF on 3.562 m at the max, typical and min corners; fit by
# scripts/wire_lengths.tcl and scripts/fit_wire_rc.py). Signal resistance is the LEF's
# sheet resistance of met2 over its minimum width. Clock resistance is the mean of run l4's
# 1,846 extracted clock nets with their vias (1.83 ohm/um, 155 of their 287 mm on met1 and
# met2), not met3's sheet value (0.157 ohm/um): at met3's value the tree was balanced with
# its far spine taps too early, and l4's tree, estimated at 1.83, shows the lclk skew of the
# extracted layout (1.093 against 1.083 ns). A tree balanced at 1.0 (trial c0) shows 0.696.
proc wire_model {{corners {ss tt ff}}} {
  set capacitance {ss 0.1888 tt 0.1768 ff 0.1568}
  foreach corner $corners {
    set c [expr {[dict get $capacitance $corner] * 1e-3}]
    set_wire_rc -corner $corner -signal -resistance [expr {0.125 / 0.14 * 1e-3}] -capacitance $c
    set_wire_rc -corner $corner -clock -resistance 1.83e-3 -capacitance $c
  }
}

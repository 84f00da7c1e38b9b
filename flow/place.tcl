source flow/common.tcl

read_db $out/pdn.odb
read_libraries
tee -variable sdc_messages [list read_sdc $func_sdc]

wire_model
routing_layers
set_dont_use $dont_use_cells

# global placement
# plain runs in CI leave out the timing-driven and routability-driven passes
set place_mode [env_or PLACE_MODE plain]
set density [env_or PLACE_DENSITY 0.55]
switch $place_mode {
  plain {
    global_placement -density $density
  }
  timing {
    global_placement -density $density -timing_driven -routability_driven
  }
  default {
    error "place: PLACE_MODE is plain or timing, not $place_mode"
  }
}

# unit regions
# The detailed placer keeps every cell outside a group out of its region, and synthesis leaves
# the combinational cells without their unit's name. Held to the end, the regions pushed each
# lane's logic and the port buffers onto the region edges, where global routing overflowed.
# They steer global placement only, and are removed before repair and legalization.
set block [ord::get_db_block]
set held {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {[[$inst getMaster] isSequential]} {
      lappend held $inst
    }
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}
puts "place: [llength $held] registers of the regions held where they are in the second pass"

# a second pass without the regions
# Global placement holds a group's cells inside its region's box. In run l19 the register
# block's read multiplexer, drawn west by the status registers that feed it, piled up on both
# sides of its region's west edge, and detailed routing stalled there on met1 shorts. A pass
# from the placement as it stands, to a lower overflow, spreads such piles without the box.
if {$place_mode eq "timing"} {
  global_placement -skip_initial_place -density $density -overflow 0.07 -timing_driven -routability_driven
} else {
  global_placement -skip_initial_place -density $density -overflow 0.07
}

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# a tie cell beside each load
# Synthesis shares one conb_1 among every load of a value, and in run l1 one of them drove
# the write masks of all seven SRAMs across the die, at 7.98 ns of slew at ss.
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO

# repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
repair_design -max_wire_length $max_wire_um
connect_supplies

# legalization
# conb_1 next to some cells breaks npc.2, so it gets a site of room on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose -report_file_name $reports/place_legal.rpt

# reports
estimate_parasitics -placement
set block [ord::get_db_block]
set placed 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr placed
  }
}

set summary [open $reports/place_summary.rpt w]
puts $summary "place mode $place_mode, [env_or NUM_THREADS 8] threads"
puts $summary "placed cells $placed (taps $taps)"
tee -variable area -quiet report_design_area
puts $summary $area
puts $summary "worst setup slack at ss (ns)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -corner ss -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $summary [format "  %-10s no path" $name]
  } else {
    puts $summary [format "  %-10s %8.3f" $name [expr {[[lindex $paths 0] slack] * 1e9}]]
  }
}
close $summary
puts [read [open $reports/place_summary.rpt]]

report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/place_timing_ss.rpt
report_tns > $reports/place_tns.rpt
report_wns >> $reports/place_tns.rpt

# ci gates
set failures {}

# STA-0469 only notes a derate above 2, which the SRAM stand-in for the slow corner is
set sdc_faults [lsearch -all -inline -not -regexp [split $sdc_messages "\n"] {STA-0469|^\s*$}]
if {[regexp -nocase {warning|error} [join $sdc_faults "\n"]]} {
  lappend failures "the SDC has lines that match nothing or do not apply:\n[join $sdc_faults "\n"]"
}

# scan data and enable pins count only once the chains are stitched
set unstitched {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] eq "NULL"} {
      dict set unstitched [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
    }
  }
}
check_setup -verbose -unconstrained_endpoints > $reports/place_unconstrained.rpt
set channel [open $reports/place_unconstrained.rpt]
set unconstrained {}
foreach line [split [read $channel] "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning* $pin] || [dict exists $unstitched $pin]} {
    continue
  }
  lappend unconstrained $pin
}
close $channel
puts "place: [dict size $unstitched] scan pins wait for their chains"
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 9]"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

set misses [unconnected_supplies]
if {[llength $misses] > 0} {
  lappend failures "[llength $misses] supply pins off their net, first [lrange $misses 0 9]"
}

write_db $out/place.odb

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "place: FAIL $failure"
  }
  exit 1
}
puts "place: constraints, macros and supplies pass"

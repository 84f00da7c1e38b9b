source flow/common.tcl
source flow/clock_domains.tcl

read_lefs
read_libraries
read_verilog $netlist
link_design edp_rx
read_sdc $func_sdc

# scan flops in place of plain ones before the core is sized, because the
# scan mux adds about a tenth to the cell area
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# core size from the scan netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# taps fill a fixed share of the rows, so they are counted against the free core
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set site_width 0.46
set row_height 2.72
set tap_distance 14
set tap_share [expr {[um [$tap_master getWidth]] / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($target_utilization - $tap_share)}]
set core_width [expr {$site_width * round(sqrt($core_area * $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]

# frozen outline
# The outline was frozen at RTL freeze from the scan netlist of that day. Later RTL
# changes keep it, and the utilization at the floorplan moves with them.
if {[env_or FROZEN_OUTLINE 1]} {
  set core_width $frozen_core_width
  set core_height $frozen_core_height
}

puts "floorplan: $cell_count cells of [format %.0f $cell_area] um2 after scan replacement"
puts "floorplan: macros [format %.0f $macro_area] um2, taps [format %.2f [expr {100 * $tap_share}]]% of the free rows"
puts [format "floorplan: core = (%.0f + %.0f x (1 - %.4f)) / (%.2f - %.4f) = %.0f um2" \
  $cell_area $macro_area $tap_share $target_utilization $tap_share $core_area]
puts [format "floorplan: core %.2f x %.2f um, cells and macros %.1f%% of it" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# outline
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# line-buffer row
# Slices alternate R0 and MY, so that each channel holds the side pins of one
# port. Write data faces south and read data north in both orientations.
set srams [line_buffer_srams]
set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
set row_width [expr {6 * $sram_width + 5 * $channel_um}]
if {$row_width + 2 * $channel_um > $core_width} {
  error [format "floorplan: the SRAM row (%.1f um) and its end channels do not fit the core (%.1f um)" $row_width $core_width]
}

# SRAM top edges sit 0.8 um above a multiple of 6.9 um, an offset that routes
# on this kit where offsets of 2.5 and 3.6 um overflowed
set row_top [expr {$sram_row_pitch_um * floor(($core_y1 - $north_band_um - $sram_row_offset_um) / $sram_row_pitch_um) + $sram_row_offset_um}]
set row_y [expr {$row_top - $sram_height}]
set row_x [expr {$core_x0 + ($core_width - $row_width) / 2.0}]
foreach sram $srams {
  set m [slice_index $sram]
  set x [expr {$core_x0 + $site_width * round(($row_x + $m * ($sram_width + $channel_um) - $core_x0) / $site_width)}]
  set orientation [expr {$m % 2 == 0 ? "R0" : "MY"}]
  place_macro -macro_name [$sram getName] -location [list $x $row_y] -orientation $orientation -exact
  puts [format "floorplan: slice %d at (%.2f, %.2f) %s, top edge %.2f um" $m $x $row_y $orientation $row_top]
}

# packet memory
# east end below the row, with a channel on its east side for the register pins
set packet [packet_memory]
set packet_width [um [[$packet getMaster] getWidth]]
set packet_height [um [[$packet getMaster] getHeight]]
set packet_x [expr {$core_x0 + $site_width * floor(($core_x1 - $channel_um - $packet_width - $core_x0) / $site_width)}]
set packet_y [expr {$row_y - $channel_um - $packet_height}]
place_macro -macro_name [$packet getName] -location [list $packet_x $packet_y] -orientation R0 -exact
puts [format "floorplan: packet memory at (%.2f, %.2f) R0" $packet_x $packet_y]

# keep-outs
# an instance halo holds its widths on the four sides, not a box
foreach inst [concat $srams [list $packet]] {
  set halo [dbu $halo_um]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# channel blockages
# soft, so that repair and clock buffers may still go into a channel
set mouth_um 20.0
for {set m 0} {$m < 5} {incr m} {
  set west [[lindex $srams $m] getBBox]
  set east [[lindex $srams [expr {$m + 1}]] getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$west xMax] + [dbu $halo_um]}] [expr {[$west yMin] - [dbu $mouth_um]}] \
    [expr {[$east xMin] - [dbu $halo_um]}] [expr {[$west yMax] + [dbu $mouth_um]}]]
  $blockage setSoft
}

# The channel between the packet memory and the row above it is closed at its east end by
# the core edge. Run l19's placement filled it with line-buffer control up to that edge, and
# global routing overflowed at the corner of the east slice (58 overflows), where run l18,
# whose placement left the channel's east part nearly empty, had none.
set packet_box [$packet getBBox]
set blockage [odb::dbBlockage_create $block \
  [expr {[$packet_box xMin] - [dbu $mouth_um]}] [expr {[$packet_box yMax] + [dbu $halo_um]}] \
  [dbu $core_x1] [expr {[dbu $row_y] - [dbu $halo_um]}]]
$blockage setSoft

# pins
set pin_pitch_x 3.68
set pin_pitch_y 4.08
set south_y 0.5
set north_y [expr {$die_height - 0.5}]
set east_x [expr {$die_width - 0.5}]

proc bits {pattern} {
  set pairs {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {![regexp {\[(\d+)\]$} $name -> index]} {
      set index 0
    }
    lappend pairs [list $index $name]
  }
  if {[llength $pairs] == 0} {
    error "no port matches $pattern"
  }
  set names {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lappend names [lindex $pair 1]
  }
  return $names
}

# a row of pins along the south or north edge, centred on x
proc place_row {names centre y} {
  set x [expr {$centre - ([llength $names] - 1) * $::pin_pitch_x / 2.0}]
  set x [expr {0.23 + 0.46 * round(($x - 0.23) / 0.46)}]
  foreach name $names {
    place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size {0.28 1.0} -force_to_die_boundary
    set x [expr {$x + $::pin_pitch_x}]
  }
}

for {set k 0} {$k < 4} {incr k} {
  set data [bits rx${k}_data*]
  set lane [concat [lrange $data 0 19] rclk$k rx${k}_rst_n [lrange $data 20 39]]
  place_row $lane [expr {$lane0_centre_um + $k * $lane_pitch_um}] $south_y
}
place_row {lclk link_rst_n} [expr {$die_width / 2.0 + $pin_pitch_x / 2.0}] $south_y

set pixel [bits pix_data*]
set north [concat [lrange $pixel 0 23] pix_de pix_hsync pclk pix_rst_n pix_vsync [lrange $pixel 24 47]]
place_row $north [expr {$die_width / 2.0 - $pin_pitch_x / 2.0}] $north_y
set pll [concat [bits pll_freq*] pll_update]
place_row $pll [expr {$die_width / 2.0 + 200.0}] $north_y

set east [concat test_clk test_mode test_se [bits test_si*] [bits test_so*] irq \
  [bits apb_paddr*] [bits apb_pwdata*] apb_psel apb_penable apb_pwrite apb_presetn \
  aclk apb_pready apb_pslverr [bits apb_prdata*]]
set y [expr {0.34 + 0.68 * round(($core_y0 + 20.0 - 0.34) / 0.68)}]
foreach name $east {
  place_pin -pin_name $name -layer met3 -location [list $east_x $y] -pin_size {1.0 0.3} -force_to_die_boundary
  set y [expr {$y + $pin_pitch_y}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: pins without a place: $unplaced"
}

# unit regions
# Registers are held in regions by name, and the anonymous logic between them
# follows. Each lane sits above its own pins, and the register block sits west
# of the packet memory, beside its pins on the east edge. The lane regions leave
# 300 um between them, because at 600 um the placer packed lanes 2 and 3
# against their edges that face the deskew and global routing overflowed there.
proc hold_in_region {name box prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $plain] == 0} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "floorplan: no register matches $prefixes for region $name"
  }
  puts [format "floorplan: region %s (%.0f %.0f %.0f %.0f) holds %d registers" $name {*}$box $count]
}

set lane_region_width [env_or LANE_REGION_WIDTH 700.0]
set lane_region_height [env_or LANE_REGION_HEIGHT 250.0]
for {set k 0} {$k < 4 && [env_or LANE_REGIONS 1]} {incr k} {
  set centre [expr {$lane0_centre_um + $k * $lane_pitch_um}]
  hold_in_region lane$k [list [expr {$centre - $lane_region_width / 2}] $core_y0 \
    [expr {$centre + $lane_region_width / 2}] [expr {$core_y0 + $lane_region_height}]] [list "g_lane\[$k\]."]
}
set registers_west [expr {$lane0_centre_um + 3 * $lane_pitch_um + $lane_region_width / 2 + 20.0}]
hold_in_region registers [list $registers_west $core_y0 [expr {$packet_x - $halo_um}] [expr {$packet_y + $packet_height}]] \
  [list u_regs.]

# the deskew at even distances from the four lanes
# Its grant to each lane's read register is combinational, and with the deskew east of
# the middle the paths to lanes 0 and 3 were the worst of lclk after routing.
# This region and the two crossing rules below are off by default. With them the
# placement does not route: a short global route overflows 5,602 times with all three
# (placement a1), 2,514 without the deskew region (p1) and 194 without any (p3). The
# registers region is only 311 x 528 um, and it took the 1,113 aclk registers of every
# crossing with their logic. The narrower rule after them, on by default, takes only the
# lanes' aclk registers.
set middle_y0 [expr {$core_y0 + $lane_region_height + 10.0}]
set middle_y1 [expr {$row_y - $halo_um}]
set deskew_x [expr {$lane0_centre_um + 1.5 * $lane_pitch_um}]
set deskew_width [env_or DESKEW_REGION_WIDTH 650.0]
if {[env_or DESKEW_REGION 0]} {
  hold_in_region deskew [list [expr {$deskew_x - $deskew_width / 2}] $middle_y0 \
    [expr {$deskew_x + $deskew_width / 2}] $middle_y1] [list u_deskew.]
}

# crossings held on the side of their own tree
# The aclk side of every handshake joins the register block and the pclk side joins the
# pixel output, so that the aclk and pclk trees stay local and the long wires are the
# crossing data, which the SDC bounds at 10 ns. The line buffer's pclk registers stay
# with their SRAM read ports.
set pixel_x [expr {$die_width / 2.0 + 250.0}]
set pixel_width [env_or PIXEL_REGION_WIDTH 600.0]
set sides {}
if {[env_or PIXEL_REGION 0]} {
  hold_in_region pixel [list [expr {$pixel_x - $pixel_width / 2}] $middle_y0 \
    [expr {$pixel_x + $pixel_width / 2}] $middle_y1] [list u_pixel.]
  set sides {pclk pixel}
}
if {[env_or CROSSING_SIDES 0]} {
  set sides [concat {aclk registers} $sides]
} else {
  set sides {}
}
set domains [clock_sinks]
dict for {domain region} $sides {
  set group [$block findGroup $region]
  set moved 0
  foreach iterm [dict get $domains $domain registers] {
    set inst [$iterm getInst]
    if {$domain eq "pclk" && [string match u_line_buffer.* [plain_name $inst]]} {
      continue
    }
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $region} {
      continue
    }
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
    incr moved
  }
  puts "floorplan: region $region takes $moved more $domain registers"
}

# aclk side of the lanes' crossings
# Only the lanes' aclk registers (their settings and status and the aclk side of their
# reset synchronizers) join the register block, so that the aclk spine ends at the link
# status instead of crossing the die to lane 0. The 188 registers took the latest aclk
# register from 3.659 to 2.841 ns at ss on estimated wires (run l2, trial t1), and global
# routing still ended without overflow.
if {[env_or LANE_ACLK_EAST 1]} {
  set group [$block findGroup registers]
  set moved 0
  foreach iterm [dict get $domains aclk registers] {
    set inst [$iterm getInst]
    set plain [plain_name $inst]
    if {[string first "g_lane\[" $plain] != 0 && [string first "u_clocks.g_lane\[" $plain] != 0} {
      continue
    }
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
    incr moved
  }
  if {$moved == 0} {
    error "floorplan: no lane aclk register found for the register block"
  }
  puts "floorplan: region registers takes $moved lane aclk registers"
}

# logic of each region
# Flat synthesis names only the registers after their unit, and the placer keeps every cell
# outside a group out of its region, so a unit's logic ended up piled on its region's edges.
# A combinational cell whose fan-out reaches the registers of one region alone joins it.
set labels [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} {
    continue
  }
  set group [$inst getGroup]
  set label [expr {$group eq "NULL" ? "free" : [$group getName]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getMTerm] getName] ni {CLK CLK_N GATE GATE_N clk0 clk1}} {
      lappend queue [list [$iterm getNet] $label]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend queue [list [$bterm getNet] free]
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach item $queue {
    lassign $item net label
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $labels $name] && $label in [dict get $labels $name]} {
        continue
      }
      dict lappend labels $name $label
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [list [$input getNet] $label]
        }
      }
    }
  }
  set queue $next
}
set joined [dict create]
dict for {name found} $labels {
  if {[llength $found] == 1 && [lindex $found 0] ne "free"} {
    [$block findGroup [lindex $found 0]] addInst [$block findInst $name]
    dict incr joined [lindex $found 0]
  }
}
dict for {name count} $joined {
  puts "floorplan: region $name takes $count combinational cells"
}

# taps
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo_um -halo_width_y $halo_um

report_design_area
write_db $out/floorplan.odb

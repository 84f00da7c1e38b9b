# clock branches balanced again on extracted parasitics
# The tree stage delays the early taps of the lclk, pclk and aclk spines with clock buffers
# (clock_pad_*) until their mean arrival at ss is within 0.12 ns of the latest tap, on
# estimated wires. The estimate is wrong for the spines: on run l9's extracted finished
# layout the far lclk taps came early and the padded taps beside the root late, so that lclk
# spread from 3.145 to 4.193 ns (1.047 ns of skew, against 0.307 ns estimated), with its
# latest registers behind a clkdlybuf4s25_2 and three clkbuf_2. Here each padding buffer is
# swapped for a faster or a slower one of the ladder below, which keeps every net and its
# extracted parasitics: first the taps later than the latest tap that cannot be made faster
# are made faster, then the taps well before the latest are made slower. Cell widths differ,
# so the ECO round around it legalizes the swapped cells and reroutes their nets.

namespace eval clock_balance {
  # fast to slow
  variable ladder {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
  variable pad_pattern clock_pad_*
  variable domains {lclk pclk aclk}
  # a tap later than the floor by more than this is made faster
  variable late_ns 0.10
  # a tap earlier than the latest by more than this is made slower, unless it then passes the
  # latest by more than overshoot_ns
  variable early_ns 0.20
  variable overshoot_ns 0.02
  # pads that a faster cell made later
  variable no_faster [dict create]
  # whether a tap without a slower step gets a new padding cell (test_clk branches only)
  variable add_pads 0
  variable added_pad sky130_fd_sc_hd__clkdlybuf4s25_2
}

# a new padding cell ahead of a clock mux's test_clk input, or ""
# On run l23's second ECO round the test_clk balance left the rclk0, rclk1 and pclk muxes
# at about 5.61 ns with no padding cell to make slower, 0.61 ns before lclk's, whose branch
# could not be made faster, and the own clock report read a spread of 0.639 ns in shift.
# Such a mux gets one more padding cell on its test_clk input, which the later rounds step
# along the ladder like the others. Only test_clk, the clock in shift alone, passes it.
proc clock_balance::add_pad {tap} {
  variable added_pad
  if {![string match *mux2* [[$tap getMaster] getName]]} {
    return ""
  }
  set input [$tap findITerm A1]
  set net [$input getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set location [$tap getLocation]
  # An insertion over the extracted parasitics stops with EST-0104 (inconsistent parasitics
  # state), so the nets are estimated again first and the extraction read over them after,
  # as flow/eco_shift.tcl does ahead of its hold repair; the new net keeps its estimate.
  estimate_parasitics -placement
  insert_buffer -net [$net getName] -load_pins [list "[$tap getName]/A1"] -buffer_cell $added_pad \
    -location [list [um [lindex $location 0]] [um [lindex $location 1]]] -buffer_name test_clk_pad_added
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::parasitics/edp_rx_$corner.spef
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match test_clk_pad_* [[$driver getInst] getName]]} {
    error "clock balance: no padding cell ahead of [$tap getName]/A1 after the insertion"
  }
  return [$driver getInst]
}

proc clock_balance::taps {domain} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${domain}_\[a-z_\]*tap_(\\d+|north)\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# the padding buffers in front of a tap or a domain's clock mux, nearest first
proc clock_balance::pads {tap} {
  variable pad_pattern
  set chain {}
  set current $tap
  set pin [expr {[string match *mux2* [[$tap getMaster] getName]] ? "A1" : "A"}]
  while {1} {
    set net [[$current findITerm $pin] getNet]
    set pin A
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match $pad_pattern [[$driver getInst] getName]]} {
      break
    }
    set current [$driver getInst]
    lappend chain $current
  }
  return $chain
}

# register and latch clock pins below a tap, through clock buffers and gates
proc clock_balance::sinks {tap} {
  set found {}
  set nets {}
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$load getMaster] isBlock]} {
        continue
      }
      if {[regexp {clkbuf|clkdlybuf|sdlclkp|clkinv} $master]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend found "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# mean arrival at ss in ns of each tap's sinks
proc clock_balance::means {sinks_of} {
  set arrival [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $corners ss]} {
        dict set arrival [string map {\\ {}} [get_full_name $pin]] [expr {[dict get $corners ss] * 1e9}]
      }
    }
  }
  set means [dict create]
  dict for {tap sinks} $sinks_of {
    set times {}
    foreach sink $sinks {
      set key [string map {\\ {}} $sink]
      if {[dict exists $arrival $key]} {
        lappend times [dict get $arrival $key]
      }
    }
    if {[llength $times] == 0} {
      error "clock balance: no arrival at the sinks of $tap"
    }
    dict set means $tap [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

proc clock_balance::rank {inst} {
  variable ladder
  return [lsearch -exact $ladder [[$inst getMaster] getName]]
}

# the pad to swap one step faster (-1) or slower (+1), or ""
proc clock_balance::pad_to_step {tap step} {
  variable ladder
  set best ""
  foreach pad [pads $tap] {
    set rank [rank $pad]
    if {$rank < 0} {
      continue
    }
    set next [expr {$rank + $step}]
    if {$next < 0 || $next >= [llength $ladder]} {
      continue
    }
    # faster: the slowest pad first; slower: the fastest pad first
    if {$best eq "" || ($step < 0 && $rank > [lindex $best 1]) || ($step > 0 && $rank < [lindex $best 1])} {
      set best [list $pad $rank]
    }
  }
  return [lindex $best 0]
}

proc clock_balance::swap {pad step} {
  variable ladder
  set master [lindex $ladder [expr {[rank $pad] + $step}]]
  replace_cell [get_cells [$pad getName]] $master
  return $master
}

proc clock_balance::summary {domain means} {
  set values [dict values $means]
  return [format "%s taps %d, mean arrival %.3f to %.3f ns" $domain [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# the next step that makes a tap earlier: {swap PAD}, {remove PAD} or ""
proc clock_balance::faster_action {tap} {
  variable no_faster
  set chain [pads $tap]
  set best ""
  foreach pad $chain {
    set rank [rank $pad]
    if {$rank > 0 && ![dict exists $no_faster [$pad getName]] && ($best eq "" || $rank > [lindex $best 1])} {
      set best [list $pad $rank]
    }
  }
  if {$best ne ""} {
    return [list swap [lindex $best 0]]
  }
  # the last pad of the chain is fed from the spine and stays
  foreach pad [lrange $chain 0 end-1] {
    return [list remove $pad]
  }
  return ""
}

# a padding buffer fed from another one taken out, its loads moved to its input net
proc clock_balance::remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

proc clock_balance::balance {} {
  variable domains
  set swaps 0
  foreach domain $domains {
    incr swaps [balance_group $domain [taps $domain]]
  }
  puts "clock balance: $swaps padding buffers swapped"
  return $swaps
}

# test_clk branches in shift
# The tree stage pads the test_clk branch ahead of each domain's clock mux until the domain
# means of test_clk arrival lie within 0.15 ns of the latest, on estimated wires. On run l11's
# extracted finished layout they spread from 6.275 ns (rclk0) to 7.186 ns (rclk3). The same
# swaps, here of the test_clk padding cells with clkbuf_1 at the fast end of the ladder, bring
# the domain means together again in the shift session, where test_clk is the clock.
proc clock_balance::balance_shift {} {
  variable ladder
  variable pad_pattern
  variable early_ns
  if {[lindex $ladder 0] ne "sky130_fd_sc_hd__clkbuf_1"} {
    set ladder [concat sky130_fd_sc_hd__clkbuf_1 $ladder]
  }
  set pad_pattern test_clk_pad_*
  set early_ns 0.15
  set ::clock_balance::add_pads 1
  set muxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *mux2* [[$inst getMaster] getName]] && [[$inst findITerm A0] getNet] ne "NULL"
        && [[[$inst findITerm A0] getNet] getName] in {rclk0 rclk1 rclk2 rclk3 lclk aclk pclk}} {
      lappend muxes $inst
    }
  }
  if {[llength $muxes] != 7} {
    error "clock balance: [llength $muxes] clock muxes found, 7 expected"
  }
  set swaps [balance_group test_clk $muxes]
  puts "clock balance: $swaps test_clk padding cells swapped"
  return $swaps
}

# the taps of one group brought to a common mean arrival at ss
proc clock_balance::balance_group {domain group} {
  variable late_ns
  variable early_ns
  variable overshoot_ns
  set block [ord::get_db_block]
  set swaps 0
  set sinks_of [dict create]
  foreach tap $group {
    dict set sinks_of [$tap getName] [sinks $tap]
  }
  if {[dict size $sinks_of] < 2} {
    error "clock balance: $domain has [dict size $sinks_of] taps"
  }
  set means [means $sinks_of]
  puts "clock balance: before, [summary $domain $means]"

  # taps later than the floor, made faster
  # At the slow input edge of a long spine a faster cell of the ladder can arrive later,
  # so a swap that does not bring its tap earlier is undone and that pad is not swapped
  # faster again. A padding buffer whose input comes from another padding buffer may also
  # be taken out, which changes only the two short nets between them.
  for {set round 1} {$round <= 10} {incr round} {
    set floor 0.0
    dict for {name mean} $means {
      if {[faster_action [$block findInst $name]] eq ""} {
        set floor [expr {max($floor, $mean)}]
      }
    }
    set tried {}
    dict for {name mean} $means {
      if {$mean <= $floor + $late_ns} {
        continue
      }
      set action [faster_action [$block findInst $name]]
      lassign $action kind pad
      if {$kind eq "swap"} {
        set was [[$pad getMaster] getName]
        lappend tried [list $name $pad $was $mean]
        swap $pad -1
      } elseif {$kind eq "remove"} {
        puts [format "clock balance: %s %.3f ns, floor %.3f, %s taken out" $name $mean $floor [$pad getName]]
        remove_pad $pad
        incr swaps
        lappend tried [list $name "" "" $mean]
      }
    }
    if {[llength $tried] == 0} {
      break
    }
    set means [means $sinks_of]
    set undone 0
    foreach item $tried {
      lassign $item name pad was before
      if {$pad eq ""} {
        continue
      }
      set now [dict get $means $name]
      if {$now > $before - 0.005} {
        replace_cell [get_cells [$pad getName]] $was
        dict set ::clock_balance::no_faster [$pad getName] 1
        incr undone
        puts [format "clock balance: %s %.3f to %.3f ns, %s kept as %s" $name $before $now [$pad getName] $was]
      } else {
        puts [format "clock balance: %s %.3f to %.3f ns, floor %.3f, %s now %s" $name $before $now $floor \
          [$pad getName] [[$pad getMaster] getName]]
        incr swaps
      }
    }
    if {$undone > 0} {
      set means [means $sinks_of]
    }
  }

  # taps well before the latest, made slower
  set frozen {}
  for {set round 1} {$round <= 8} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set stepped {}
    dict for {name mean} $means {
      if {$mean < $latest - $early_ns && $name ni $frozen} {
        set pad [pad_to_step [$block findInst $name] 1]
        if {$pad ne ""} {
          swap $pad 1
          lappend stepped [list $name $pad $mean]
        } elseif {$::clock_balance::add_pads} {
          set pad [add_pad [$block findInst $name]]
          if {$pad ne ""} {
            puts [format "clock balance: %s %.3f ns, %s added as %s" $name $mean [$pad getName] \
              [[$pad getMaster] getName]]
            lappend stepped [list $name $pad $mean]
          }
        }
      }
    }
    if {[llength $stepped] == 0} {
      break
    }
    set means [means $sinks_of]
    set undone 0
    foreach item $stepped {
      lassign $item name pad was
      if {[dict get $means $name] > $latest + $overshoot_ns} {
        swap $pad -1
        lappend frozen $name
        incr undone
      } else {
        puts [format "clock balance: %s %.3f to %.3f ns, %s now %s" $name $was [dict get $means $name] \
          [$pad getName] [[$pad getMaster] getName]]
        incr swaps
      }
    }
    if {$undone > 0} {
      set means [means $sinks_of]
    }
  }
  puts "clock balance: after, [summary $domain $means]"
  return $swaps
}

# register clock pins moved off the tree's inner nets
# The tree builder hangs a register now and then on an inner net of the tree, one that
# drives further clock buffers and so runs long. On run l11's finished layout two such pins
# had 272 ps of slew at tt against the 150 ps limit for clock pins:
# u_clocks.g_lane[3].u_lane_rd_rst.g_foreign.g_bit[0].u_sync.stage[1]_reg on
# clknet_3_2__leaf_lclk_spine_tap_14_out (0.121 pF of wire) and u_hs_link_status.hold[377]_reg
# on clknet_2_3__leaf_lclk_spine_tap_10_out. Each such pin goes to the output net of the
# nearest non-inverting clock buffer on the same net that already clocks registers, so that
# it comes one buffer later, as the registers beside it do. The ECO round reroutes both nets.
proc clock_balance::is_clock_buffer {master} {
  return [regexp {^sky130_fd_sc_hd__clkbuf_\d+$} [$master getName]]
}

proc clock_balance::is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![string match *lclkp* [$master getName]]
    && [[$iterm getMTerm] getName] in {CLK CLK_N GATE GATE_N}}]
}

proc clock_balance::drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
      return 1
    }
  }
  return 0
}

proc clock_balance::sinks_to_leaves {} {
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer [$inst getMaster]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [drives_registers $output]} {
          lappend leaves $inst
        }
      } elseif {[is_register_clock $iterm]} {
        lappend registers $iterm
      }
    }
    if {[llength $leaves] == 0 || [llength $registers] == 0} {
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      foreach leaf $leaves {
        lassign [$leaf getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $leaf]
        }
      }
      lassign $best distance leaf
      set target [[$leaf findITerm X] getNet]
      puts [format "clock balance: %s/%s moved from %s to %s (buffer %.1f um away)" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [$target getName] [um $distance]]
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
  puts "clock balance: $moved register clock pins moved off inner tree nets"
  return $moved
}

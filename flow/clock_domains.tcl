# domain roots are the clock muxes that take test_clk on A1
proc clock_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach iterm [[[$block findBTerm test_clk] getNet] getITerms] {
    set mux [$iterm getInst]
    set port_net [[$mux findITerm A0] getNet]
    dict set roots [$port_net getName] $mux
  }
  if {[dict size $roots] != 7} {
    error "expected 7 clock muxes on test_clk, found [dict size $roots]"
  }
  return $roots
}

proc is_clock_pass {master} {
  return [regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf|dlygate|dlymetal|dlybuf)} [$master getName]]
}

# {domain {registers {iterm ...} gates {inst ...} macros {iterm ...} buffers {inst ...}}}
proc clock_sinks {} {
  set domains {}
  dict for {domain mux} [clock_roots] {
    set found [dict create registers {} gates {} macros {} buffers {}]
    set nets [list [[$mux findITerm X] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          dict lappend found macros $iterm
        } elseif {[string match *sdlclkp* [$master getName]]} {
          if {$pin ne "CLK"} {
            error "clock net [$net getName] reaches [$inst getName]/$pin"
          }
          dict lappend found gates $inst
          lappend nets [[$inst findITerm GCLK] getNet]
        } elseif {$pin in {CLK CLK_N GATE GATE_N}} {
          dict lappend found registers $iterm
        } elseif {[is_clock_pass $master]} {
          dict lappend found buffers $inst
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        } else {
          error "clock net [$net getName] reaches [$inst getName]/$pin ([$master getName])"
        }
      }
    }
    dict set domains $domain $found
  }
  return $domains
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc plant_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  return $output
}

# trunk repeaters
# A planted clock wire is cut at least every trunk_spacing um by a clkbuf_16. At 2,000 um
# the east half of the lclk spine was one net of about 0.9 pF routed, whose slew at ss
# broke the 1.5 ns limit that the electrical repair leaves to the tree. With the fitted
# wire resistance a 1,000 um segment is also faster than the longer one.
# The builder and repair keep *_16 out, because in the leaves and data paths the larger
# cell only adds input load and area.
set trunk_spacing [env_or TRUNK_SPACING 1000.0]
set trunk_repeater sky130_fd_sc_hd__clkbuf_16

# repeaters from one point towards another, along x first and then y; each entry is
# {net x y} for a repeater's output, and the last one lies within trunk_spacing of the end
proc plant_chain {name from to input} {
  lassign $from x y
  lassign $to x1 y1
  set stops {}
  set step $::trunk_spacing
  set run [expr {abs($x1 - $x) + abs($y1 - $y)}]
  set count [expr {int(ceil($run / $step)) - 1}]
  set net $input
  set chain {}
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$run * $k / ($count + 1)}]
    set dx [expr {abs($x1 - $x)}]
    if {$along <= $dx} {
      set px [expr {$x + ($x1 >= $x ? $along : -$along)}]
      set py $y
    } else {
      set px $x1
      set py [expr {$y + ($y1 >= $y ? 1 : -1) * ($along - $dx)}]
    }
    set net [plant_buffer ${name}_$k $::trunk_repeater $px $py $net]
    lappend chain [list $net $px $py]
  }
  if {[llength $chain] == 0} {
    lappend chain [list $input $x $y]
  }
  return $chain
}

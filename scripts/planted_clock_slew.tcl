# worst slew at ss over the loads of each planted clock net, and the slew misses on clock nets,
# on a routed database with its extracted parasitics
source flow/common.tcl
read_db [env_or DATABASE $out/finish.odb]
read_constraints $func_sdc cts
routing_layers
foreach corner {ss tt ff} {
  read_spef -corner $corner [env_or SPEF_DIR $out/extracted]/edp_rx_$corner.spef
}
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^(lclk_trunk|lclk_spine_(east|west)|pclk_channel|pclk_north_(east|west)|aclk_trunk|lclk_channel)} $name]} { continue }
  if {![string match *_out $name]} { continue }
  set worst 0.0
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} { continue }
    set pin [get_pins -quiet "[[$it getInst] getName]/[[$it getMTerm] getName]"]
    if {$pin eq ""} { continue }
    if {[catch {set s [get_property $pin slew_max]}]} { set s -1 }
    if {$s > $worst} { set worst $s }
  }
  puts [format "planted: %-28s slew %.3f ns" $name $worst]
}
tee -variable checks -quiet {report_check_types -max_slew -violators}
set clock 0
foreach line [split $checks "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+\S+ \(VIOLATED\)} $line -> pin]} {
    set p [get_pins -quiet $pin]
    if {$p eq ""} { continue }
    set n [get_nets -quiet -of_objects $p]
    if {$n ne "" && [[sta::sta_to_db_net $n] getSigType] eq "CLOCK"} { incr clock }
  }
}
puts "planted: [regexp -all {VIOLATED} $checks] slew violations, $clock on clock nets"

# ECO closing round: the last setup and hold misses, on the extracted parasitics of the
# patched layout
# The second ECO round repairs timing on the extracted parasitics of the first round's
# layout and then reroutes some 900 nets, and its own estimate of the result is optimistic:
# run l18's second round expected +0.012 ns of setup at ss, its patched layout read -0.039
# ns on its own extraction, and sign-off's slack check found -0.099 ns on five endpoints of
# the tracker's ratio adder (u_tracker.ratio_gap[0]_reg to u_tracker.fraction[8]_reg,
# launched 0.65 ns after its capture). This round reads the patched layout with its own
# extracted parasitics at the three corners. Its func session runs the slew and
# capacitance repair of the patch round (flow/eco_patch.tcl), the repair of clock-net
# drivers over a slew or capacitance limit, the clock-pin slew and output-register spread
# repair (flow/clock_close.tcl) and then the timing repair
# with a setup margin (CLOSE_SETUP_MARGIN, default 0.1 ns) for the gap between this
# session's figures and sign-off's; the design repair does not run. Its shift session
# repairs hold in shift as the other rounds do. eco.tcl is wrapped and not edited, so that
# the earlier rounds keep their inputs.
source flow/electrical.tcl
source flow/clock_close.tcl
# buffers of this round take names that the earlier rounds' repairs have not used
set electrical_drive_count 200000
set electrical_sram_base 200000
rename repair_design stock_repair_design
proc repair_design {args} {
  puts "eco close: no design repair in this round"
}
rename repair_timing stock_repair_timing
proc repair_timing {args} {
  if {$::mode ne "func"} {
    stock_repair_timing {*}$args
    return
  }
  margin_repair "eco close"
  clock_close::repair_clock_drivers
  clock_close::repair_slews
  clock_close::reload
  clock_close::spread_outputs
  clock_close::reload
  set margin [env_or CLOSE_SETUP_MARGIN 0.1]
  puts "eco close: setup at ss before the timing repair [format %.3f [worst_slack -max]] ns, margin $margin ns"
  margin_timing_repair "eco close" $margin
}
source flow/eco_touched.tcl
source flow/eco.tcl

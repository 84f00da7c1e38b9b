yosys -import

set ::env(YOSYS_MAX_THREADS) 4
set start [clock seconds]
# The netlist goes to the stage's own folder. Written always to build/flow, it left the
# trials in other folders placing the netlist of an older RTL.
set out [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
file mkdir $out

# kit cells and macros
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -lib $liberty
foreach view [lsort [glob build/views/sky130_sram_*.lib]] {
    read_liberty -lib $view
}

# design
read_slang --threads 4 --keep-hierarchy --top edp_rx {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top edp_rx
chformal -remove

# Equal registers are kept apart, such as the top bits of a binary and a Gray count or the
# copies of a register sliced for placement. The keep attribute is dropped after mapping.
setattr -set keep 1 t:\$*dff*

# Units stay apart until they are mapped, because a flat netlist merges equal registers
# across the four lanes and leaves one flop serving the whole die.
# The synchronizer wrappers are kept too, so that equal reset and handshake synchronizers
# of different users are not shared.
foreach unit {rx_lane lane_deskew stream_parser packet_store pixel_gearbox line_buffer
              pixel_output mn_tracker apb_regs clock_reset sync_bit sync_gray sync_reset
              cdc_handshake} {
    select -assert-min 1 $unit\$*
    setattr -mod -set keep_hierarchy 1 $unit\$*
}

# generic synthesis
# State machines keep their RTL encoding, because a recoded state register loses its name.
synth -top edp_rx -flatten -noabc -nofsm -run begin:fine
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
synth -top edp_rx -flatten -noabc -nofsm -run fine:check

# register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# flip-flops
# Enable flops are left out, so that scan_replace gives every register a scan twin without
# an enable instead of the slower sedfxtp.
dfflibmap -liberty $liberty -dont_use sky130_fd_sc_hd__edfxtp_* -dont_use sky130_fd_sc_hd__edfxbp_* \
    -dont_use sky130_fd_sc_hd__lpflow_* -dont_use sky130_fd_sc_hd__dl*
select -assert-none t:\$_DLATCH*

# logic for delay at the slow corner
# and2_0 stays out for the npc notch that flow/common.tcl describes.
# The 5 ns target lies well below the 9.4 ns logic budget of lclk. ABC then shortens every
# cone for under 1% more area, which leaves the margin to wires and the scan mux.
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 5"
close $channel
abc -liberty $liberty -constr $constraints -D 5000 \
    -dont_use sky130_fd_sc_hd__lpflow_* -dont_use sky130_fd_sc_hd__probe* \
    -dont_use sky130_fd_sc_hd__clkdlybuf* -dont_use sky130_fd_sc_hd__dlygate* \
    -dont_use sky130_fd_sc_hd__dlymetal* -dont_use sky130_fd_sc_hd__and2_0
opt_clean

# per unit count
tee -o $out/synth_units.rpt stat -liberty $liberty

# flat netlist
setattr -mod -unset keep_hierarchy
setattr -unset keep
flatten
opt_clean -purge

# ties and port buffers
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
setundef -zero
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -assert
tee -o $out/synth_cells.rpt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

puts "synthesis took [expr {[clock seconds] - $start}] s"

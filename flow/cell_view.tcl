#!/usr/bin/env tclsh
# Writes build/views/sky130_fd_sc_hd.lef, the run-time copy of the kit's cell LEF that the
# flow reads, and through its database the sign-off's antenna check.
#
# The kit gives the DIODE pin of sky130_fd_sc_hd__diode_2, its one ANTENNACELL, an
# ANTENNAGATEAREA equal to its ANTENNADIFFAREA (0.4347 um2), though the cell has no gate.
# check_antennas and repair_antennas add that area to each gate's own, so a net with eleven
# diodes beside a mux2_1 input (0.126 um2) was judged against 39 times its real gate area.
# The copy keeps the diode's diffusion area and drops its gate area. An input pin without
# an ANTENNAGATEAREA would be left out of the check, so any such pin gets 0.06 um2.

set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set out build/views
file mkdir $out

set channel [open $kit r]
set lines [split [read $channel] \n]
close $channel

set result {}
set macro ""
set class ""
set pin ""
set dropped 0
set added 0
set pin_lines {}
foreach line $lines {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
        set class ""
    } elseif {[regexp {^  CLASS (.*) ;} $line -> class]} {
    } elseif {$macro ne "" && [regexp {^  PIN (\S+)} $line -> pin]} {
        set pin_lines [list $line]
        continue
    }
    if {$pin ne ""} {
        if {[string match {*ANTENNACELL*} $class] && [regexp {^\s*ANTENNAGATEAREA } $line]} {
            incr dropped
            continue
        }
        lappend pin_lines $line
        if {$line eq "  END $pin"} {
            set text [join $pin_lines \n]
            if {[regexp {DIRECTION INPUT ;} $text] && ![regexp {ANTENNAGATEAREA} $text]
                && ![string match {*ANTENNACELL*} $class]} {
                regsub {(\n(\s*)DIRECTION INPUT ;)} $text "\\1\n\\2ANTENNAGATEAREA 0.060000 ;" text
                incr added
            }
            lappend result $text
            set pin ""
        }
        continue
    }
    lappend result $line
}
if {$pin ne ""} {
    error "cell LEF: pin $pin of $macro has no END"
}
if {$dropped != 1} {
    error "cell LEF: expected the gate area of one antenna cell pin, dropped $dropped"
}
set channel [open $out/sky130_fd_sc_hd.lef w]
puts -nonewline $channel [join $result \n]
close $channel
puts "sky130_fd_sc_hd: dropped the gate area of $dropped antenna cell pin, added 0.06 um2 to $added input pins"

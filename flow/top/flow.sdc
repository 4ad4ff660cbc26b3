# Layout constraints for the top: the functional SDC with scan_en left free
# and hold kept between the clocks where shift needs it
# The layout tools repair one mode, so scan_en is released to give the shift
# paths their hold repair too. scan_mode stays at 0, because its reset bypass
# would otherwise put the reset pins on every register's data path. The
# functional SDC is read as it stands but for the hold waivers between the
# clocks, since the tester times the three clocks together in shift.
set constraints [open $::env(PROJECT_ROOT)/constraints/gcr_top.func.sdc]
set kept {}
foreach line [split [read $constraints] \n] {
    if {[regexp {^set_false_path -hold -from \[get_clocks} $line]} {
        continue
    }
    lappend kept $line
}
close $constraints
eval [join $kept \n]
unset_case_analysis [get_ports scan_en]

# Flip-flop data pins between clocks
# A path from one clock into a flip-flop's D pin is a crossing in func, which
# waives its hold. In shift a scan flip-flop loads SI instead, and the only
# plain flip-flops that another clock reaches are synchronizer first stages,
# whose input is asynchronous by design. Only SI pins, lockup latches and
# resets keep hold checks between the clocks.
foreach clock [all_clocks] {
    set others {}
    foreach other [all_clocks] {
        if {[get_name $other] ne [get_name $clock]} {
            lappend others $other
        }
    }
    set data_pins [get_pins -of_objects [all_registers -clock $clock -cells -edge_triggered] -filter "lib_pin_name == D"]
    set_false_path -hold -from $others -to $data_pins
}

# Lockup latches into another clock
# A lockup latch of one clock feeds only the next clock's SI pins, the lanes'
# scan inputs and the scan outputs. In shift the three clocks run together and
# the latch passes its data half a tester period before the next clock
# captures, so these paths hold by about 5 ns at sign-off. Read with the
# functional periods they showed tight hold, and the padding it drew, 20
# buffers on one chain link, broke the functional crossing bound of 740 ps.
foreach clock [all_clocks] {
    set others {}
    foreach other [all_clocks] {
        if {[get_name $other] ne [get_name $clock]} {
            lappend others $other
        }
    }
    set latches [all_registers -clock $clock -cells -level_sensitive]
    if {[llength $latches] > 0} {
        set_false_path -hold -from $latches -to $others
    }
}

# Layout constraints for the lane: the functional SDC with scan_en left free
# and hold kept between the two clocks where shift needs it
# The layout tools repair one mode, so scan_en is released to give the shift
# paths their hold repair too. scan_mode stays at 0, because its reset bypass
# would otherwise put the reset pins on every register's data path. The
# functional SDC is read as it stands but for two kinds of line: the hold
# waivers between the clocks, since the tester times both clocks together in
# shift, and the setup waiver on the scan inputs, so that the lane's views
# keep their scan inputs' setup checks for the top's shift mode.
set constraints [open $::env(PROJECT_ROOT)/constraints/gcr_lane.func.sdc]
set kept {}
foreach line [split [read $constraints] \n] {
    if {[regexp {^set_false_path -hold -from \[get_clocks} $line]
            || [regexp {^set_false_path -setup -from \[get_clocks \w+\] -to \[scan_pins} $line]} {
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

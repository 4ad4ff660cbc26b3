# Layout constraints for the top: the functional SDC with scan_en left free
# and hold kept between the clocks
# As in the lane, scan_en is released for hold repair on the shift paths and
# scan_mode stays at 0 to keep the reset bypass off the data paths. In shift
# the tester times the three clocks together, so the hold checks between them
# that the functional SDC waives are kept here.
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

# Layout constraints for the lane: the functional SDC with scan_en left free
# and hold kept between the two clocks
# The layout tools repair one mode, so scan_en is released to give the shift
# paths their hold repair too. scan_mode stays at 0, because its reset bypass
# would otherwise put the reset pins on every register's data path. In shift
# the tester times both clocks together, so the hold and removal checks
# between them that the functional SDC waives are kept here: its lines that
# waive hold from one clock to the other are left out, and the rest is read
# as it stands.
set constraints [open $::env(PROJECT_ROOT)/constraints/gcr_lane.func.sdc]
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

# Worst setup and hold paths through an ECO's new cells, flat with the lanes
source [file join [file dirname [info script]] sta_read.tcl]

set ::eco_pins [get_pins -quiet -of_objects [get_cells [need STA_ECO_CELLS]] -filter "direction == output"]
if {[llength $::eco_pins] == 0} {
    puts stderr "ERROR: no output pin of a cell named [need STA_ECO_CELLS]"
    exit 1
}
set output [open [need STA_OUTPUT] w]
set report [open [need STA_REPORT] w]
foreach {kind side} {setup max hold min} {
    set paths [find_timing_paths -through $::eco_pins -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
        -sort_by_slack]
    if {[llength $paths] == 0} {
        puts stderr "ERROR: no $kind path through the new cells"
        exit 1
    }
    set worst [lindex $paths 0]
    puts $output [format "%s\t%.4f\t%d\t%s" $kind [get_property $worst slack] [llength $paths] \
        [get_full_name [get_property $worst endpoint]]]
    # the report's body runs in a scope of its own, which sees globals only
    set ::eco_side $side
    # and it leaves the text in the variable named
    with_output_to_variable text {report_checks -through $::eco_pins -path_delay $::eco_side \
        -format full_clock_expanded -fields {slew cap fanout} -digits 4}
    if {![string match "*Startpoint*" $text]} {
        puts stderr "ERROR: no $kind path report through the new cells: $text"
        exit 1
    }
    puts $report $text
}
close $output
close $report

# Placement hand-off: the placed DEF and a slow-corner timing report
write_def $::env(RESULTS_DIR)/3_place.def

estimate_parasitics -placement
set corner $::env(REPORT_CORNER)
set report_file $::env(REPORTS_DIR)/3_place_timing.rpt

report_worst_slack -max > $report_file
report_tns >> $report_file
report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 >> $report_file

# One-cycle loops: SRAM read data back to the same SRAM's address
set summary [open $::env(REPORTS_DIR)/3_place_loops.rpt w]
puts $summary [format "%-34s %-18s %9s %9s" macro master arrival slack]
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {![regexp $::env(LOOP_MACROS) "$master $name"]} {
        continue
    }
    set read_data {}
    set address {}
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        if {[string match rd_out* $port]} {
            lappend read_data $pin
        } elseif {[string match addr_in* $port]} {
            lappend address $pin
        }
    }
    set path [find_timing_paths -through $read_data -to $address -path_delay max -corner $corner]
    if {[llength $path] == 0} {
        puts $summary [format "%-34s %-18s %9s %9s" $name $master - none]
        continue
    }
    puts $summary [format "%-34s %-18s %9.1f %9.1f" $name $master \
        [get_property $path arrival] [get_property $path slack]]
    report_checks -through $read_data -to $address -path_delay max -corner $corner \
        -format full_clock_expanded -fields {slew cap} -digits 1 >> $report_file
}
close $summary

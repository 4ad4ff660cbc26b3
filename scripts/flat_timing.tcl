# Flat timing of the top with its lanes, one mode and one corner, for scripts/flat_timing.py
source [file join [file dirname [info script]] sta_read.tcl]

set output [open [need STA_OUTPUT].part w]
set crossing [get_pins -of_objects [get_cells $::env(STA_BLOCKS)]]
set path_count [need STA_PATHS]

# Worst and total negative slack, then the worst paths through a lane pin
foreach {check min_max} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
    puts $output [join [list slack $check [format %.2f $worst] [format %.2f $total]] "\t"]
    set ends [find_timing_paths -through $crossing -path_delay $min_max -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set start [[[$end path] start_path] pin]
        puts $output [join [list path $check [format %.2f [sta::time_sta_ui [$end slack]]] \
            [get_full_name $start] [get_full_name [$end pin]]] "\t"]
    }
    report_checks -path_delay $min_max -digits 1 >> [need STA_REPORT]
    report_checks -path_delay $min_max -through $crossing -digits 1 >> [need STA_REPORT]
}
close $output
file rename -force [need STA_OUTPUT].part [need STA_OUTPUT]

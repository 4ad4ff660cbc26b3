# Placement hand-off: the placed DEF and a slow-corner timing report
write_def $::env(RESULTS_DIR)/3_place.def

estimate_parasitics -placement
set corner $::env(REPORT_CORNER)
set report_file $::env(REPORTS_DIR)/3_place_timing.rpt

report_worst_slack -max > $report_file
report_tns >> $report_file
report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 >> $report_file

set ::env(LOOP_STAGE) 3_place
source $::env(FLOW_DIR)/common/loop_report.tcl

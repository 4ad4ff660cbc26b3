# One-cycle loops: SRAM read data back to the same SRAM's address
# Sourced at placement and after the final extraction; LOOP_STAGE names the
# report files.
source $::env(FLOW_DIR)/common/macros.tcl
set loop_stage [expr {[info exists ::env(LOOP_STAGE)] ? $::env(LOOP_STAGE) : "6_final"}]
set loop_corner $::env(REPORT_CORNER)
set loop_summary [open $::env(REPORTS_DIR)/${loop_stage}_loops.rpt w]
set loop_paths $::env(REPORTS_DIR)/${loop_stage}_loop_paths.rpt
close [open $loop_paths w]
puts $loop_summary [format "%-34s %-18s %9s %9s %9s" macro master arrival slack reach_um]
set loop_block [ord::get_db_block]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {![regexp $::env(LOOP_MACROS) "$master $name"]} {
        continue
    }
    lassign [sram_loop_pins $cell] read_data address
    set path [find_timing_paths -through $read_data -to $address -path_delay max -corner $loop_corner]
    if {[llength $path] == 0} {
        puts $loop_summary [format "%-34s %-18s %9s %9s %9s" $name $master - none -]
        continue
    }
    # Reach: the farthest cell of the loop from the macro's pin edge
    set macro_box [[$loop_block findInst $name] getBBox]
    set edge_x [expr {[[$loop_block findInst $name] getOrient] eq "MY" ? [$macro_box xMax] : [$macro_box xMin]}]
    set edge_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    set reach 0
    foreach point [get_property $path points] {
        set inst [$loop_block findInst [get_full_name [get_property [get_property $point pin] instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $edge_x) + abs(([$box yMin] + [$box yMax]) / 2 - $edge_y)}]
        set reach [expr {max($reach, $distance)}]
    }
    puts $loop_summary [format "%-34s %-18s %9.1f %9.1f %9.1f" $name $master \
        [get_property $path arrival] [get_property $path slack] [ord::dbu_to_microns $reach]]
    report_checks -through $read_data -to $address -path_delay max -corner $loop_corner \
        -format full_clock_expanded -fields {slew cap} -digits 1 >> $loop_paths
}
close $loop_summary

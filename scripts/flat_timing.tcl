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

# Scan flip-flops: the enable that case analysis gives each SE pin, and how
# many SI pins have a setup and a hold check
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
set held [need STA_SCAN_ENABLE]
set matching 0
foreach pin $enables {
    if {[sta::pin_sim_logic_value $pin] eq $held} {
        incr matching
    }
}
puts $output [join [list enable $held [llength $enables] $matching] "\t"]
set setup_count 0
set hold_count 0
set scan_inputs [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]
foreach pin $scan_inputs {
    # an unchecked pin reads as infinite slack
    if {[get_property $pin slack_max] < 1e20} {
        incr setup_count
    }
    if {[get_property $pin slack_min] < 1e20} {
        incr hold_count
    }
}
puts $output [join [list scan_inputs [llength $scan_inputs] $setup_count $hold_count] "\t"]

# Reset bypass in shift: with scan_mode at 1 every asynchronous reset pin that
# the reset synchronizers' second stages reach must follow the reset ports alone,
# whatever the stages hold. Each pair of port and stage values is set by case
# analysis and the pins' values compared, which proves the shift mode's false
# paths from those stages.
if {$held eq "1"} {
    set ports [get_ports {rst_*_n}]
    set stages [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ DFF*" {*.stage2_n$*}] \
        -filter "direction == output"]

    # asynchronous pins of the registers that the stages reach through logic
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set reached {}
    set seen {}
    set queue [get_nets -of_objects $stages]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $registers $name] || [string match fakeram* [get_property $cell ref_name]]} {
                if {[get_property $pin lib_pin_name] in {RESETN SETN}} {
                    lappend reached $pin
                }
            } elseif {![dict exists $seen $name]} {
                dict set seen $name 1
                lappend queue {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }

    set values {}
    foreach port_value {0 1} {
        foreach stage_value {0 1} {
            set_case_analysis $port_value $ports
            set_case_analysis $stage_value $stages
            dict set values $port_value $stage_value [lmap pin $reached {sta::pin_sim_logic_value $pin}]
            unset_case_analysis $stages
            unset_case_analysis $ports
        }
    }
    set proved 0
    foreach port_value {0 1} {
        foreach pin $reached low [dict get $values $port_value 0] high [dict get $values $port_value 1] {
            if {$low eq $high && $low in {0 1}} {
                incr proved
            } else {
                puts "reset bypass: [get_full_name $pin] is $low and $high with the ports at $port_value"
            }
        }
    }
    puts $output [join [list reset_bypass [llength $stages] [expr {2 * [llength $reached]}] $proved] "\t"]
}
close $output
file rename -force [need STA_OUTPUT].part [need STA_OUTPUT]

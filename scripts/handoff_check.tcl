# Worst setup and hold of a hand-off level at one corner, read from its own views alone
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "ERROR: $name is not set"
        exit 1
    }
    return $::env($name)
}

foreach library [need CHECK_LIBS] {
    read_liberty $library
}
read_verilog [need CHECK_NETLIST]
set link_make_black_boxes 0
link_design [need CHECK_DESIGN]
read_spef [need CHECK_SPEF]
read_sdc [need CHECK_SDC]

# Clock gates whose test enable a case analysis holds at 1 pass no clock in
# this timer unless freed (scripts/held_gates.tcl); the sign-off times the
# registers behind them.
source [file join [file dirname [info script]] held_gates.tcl]
puts "held_gates\t[free_held_clock_gates]"

set output [open [need CHECK_OUTPUT] w]
puts $output "setup\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $output "hold\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $output

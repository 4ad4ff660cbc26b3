# Clock arrival at every clock sink, for scripts/clock_targets.py
source [file join [file dirname [info script]] sta_read.tcl]

set output [open [need STA_OUTPUT].part w]
puts $output "clock\tkind\tpin\tmaster\tearly_ps\tlate_ps"

# Standard cells end in the kit's suffix; anything else with a clock pin is a macro
proc sink_kind {pin level_sensitive} {
    set master [get_property [$pin instance] ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
        return macro
    }
    return [expr {$level_sensitive ? "latch" : "register"}]
}

# Each sink counts from the same edge at the clock port, so a falling-edge
# register or a latch open on the low phase reads its fall arrival.
set count 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port_pin [sta::get_port_pin [get_ports $name]]
    foreach edge {rise fall} {
        set port_early [get_property $port_pin arrival_min_$edge]
        set port_late [get_property $port_pin arrival_max_$edge]
        foreach {option level_sensitive} {-edge_triggered 0 -level_sensitive 1} {
            foreach pin [all_registers -${edge}_clock $name $option -clock_pins] {
                set early [get_property $pin arrival_min_$edge]
                set late [get_property $pin arrival_max_$edge]
                if {![string is double -strict $early] || ![string is double -strict $late]} {
                    puts stderr "ERROR: no $edge arrival of $name at [get_full_name $pin]"
                    exit 1
                }
                puts $output [join [list $name [sink_kind $pin $level_sensitive] [get_full_name $pin] \
                    [get_property [$pin instance] ref_name] [format %.2f [expr {$early - $port_early}]] \
                    [format %.2f [expr {$late - $port_late}]]] "\t"]
                incr count
            }
        }
    }
}

# Lane clock pins at the top, read at the cells that the pin drives inside the lane
if {[info exists ::env(STA_BLOCKS)]} {
    foreach instance $::env(STA_BLOCKS) {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set net [get_nets -quiet $instance/$name]
            if {$net eq ""} {
                continue
            }
            set port_pin [sta::get_port_pin [get_ports $name]]
            set early {}
            set late {}
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {[get_property $pin is_hierarchical]} {
                    continue
                }
                lappend early [get_property $pin arrival_min_rise]
                lappend late [get_property $pin arrival_max_rise]
            }
            if {[llength $late] == 0} {
                puts stderr "ERROR: $instance/$name drives no cell"
                exit 1
            }
            puts $output [join [list $name block $instance/$name gcr_lane \
                [format %.2f [expr {[tcl::mathfunc::min {*}$early] - [get_property $port_pin arrival_min_rise]}]] \
                [format %.2f [expr {[tcl::mathfunc::min {*}$late] - [get_property $port_pin arrival_max_rise]}]]] "\t"]
        }
    }
}
close $output

# The file appears only when every sink was written
file rename -force [need STA_OUTPUT].part [need STA_OUTPUT]
puts "clock arrivals: $count sinks"

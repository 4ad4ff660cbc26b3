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

# A clock gate whose test enable (SE) or enable (ENA) is held at 1 by a case
# analysis passes no rising clock edge in this timer: its library gives the
# rising CLK to GCLK arc no condition and a conditional falling arc whose
# condition is then true, and the timer drops the unconditioned arc, so the
# registers behind the gate go untimed. The sign-off times them. This session
# therefore moves each such case analysis from its port to the leaf pins that
# its buffer and inverter tree reaches, with the value that reaches them, and
# leaves the gates' pins free. Their clock-gating checks against the port's
# input delay, which a constant pin does not have at sign-off, are dropped.
proc case_ports {path} {
    set ports {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_case_analysis\s+(0|1)\s+\[get_ports\s+\{?([^\s\}\]]+)\}?\]} $line -> value port]} {
            lappend ports $port $value
        }
    }
    close $file
    return $ports
}

proc held_leaves {port value} {
    set leaves {}
    set gates {}
    # The netlist names each port's net after the port.
    set front [list [list [get_nets $port] $value]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net level
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
                if {[regexp {^(BUF|HB)} $master]} {
                    lappend next [list $output $level]
                } elseif {[regexp {^INV} $master]} {
                    lappend next [list $output [expr {1 - $level}]]
                } elseif {[regexp {^ICG} $master] && $level == 1} {
                    lappend gates $pin
                } else {
                    dict lappend leaves $level $pin
                }
            }
        }
        set front $next
    }
    return [list $leaves $gates]
}

foreach {port value} [case_ports [need CHECK_SDC]] {
    lassign [held_leaves $port $value] leaves gates
    if {[llength $gates] == 0} {
        continue
    }
    unset_case_analysis [get_ports $port]
    set count 0
    dict for {level pins} $leaves {
        set_case_analysis $level $pins
        incr count [llength $pins]
    }
    set_false_path -to $gates
    puts "held_gates\t$port\t[llength $gates] clock-gate pins freed, $count leaf pins held"
}

set output [open [need CHECK_OUTPUT] w]
puts $output "setup\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $output "hold\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $output

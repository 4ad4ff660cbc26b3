# Worst slack into and out of every SRAM, for scripts/offset_table.py
# With STA_OUTPUT set, the same session writes the clock arrivals as scripts/clock_targets.py reads them.
if {[info exists ::env(STA_OUTPUT)] && $::env(STA_OUTPUT) ne ""} {
    source [file join [file dirname [info script]] clock_arrivals.tcl]
} else {
    source [file join [file dirname [info script]] sta_read.tcl]
}

set path_delay [need STA_PATH_DELAY]
set sram_pattern [need STA_SRAM_PATTERN]
set slack_file [open [need STA_SLACKS].part w]
puts $slack_file "parasitics\t[need STA_SPEF]"
puts $slack_file "worst\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]]"
puts $slack_file "macro\tmaster\tclock_pin\tside\tslack_ps\tstartpoint\tendpoint"

# Worst constrained path of a search, or nothing
proc worst_path {args} {
    set worst {}
    foreach end [find_timing_paths {*}$args -path_delay $::path_delay -sort_by_slack] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# SRAMs by their master; a hardened lane read by its views is left out
set macro_count 0
foreach cell [all_registers -cells] {
    set master [get_property $cell ref_name]
    if {![string match $sram_pattern $master]} {
        continue
    }
    set name [get_full_name $cell]
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    set data_pins [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
    if {[llength $clock_pins] != 1 || [llength $data_pins] == 0} {
        puts stderr "ERROR: $name has [llength $clock_pins] clock pins and [llength $data_pins] data inputs"
        exit 1
    }
    set clock_pin [get_full_name [lindex $clock_pins 0]]

    foreach {side search} [list in [list -to $data_pins] out [list -from $clock_pins]] {
        set worst [worst_path {*}$search]
        if {$worst eq "" && $side eq "out" && [info exists ::env(STA_OUT_MAY_BE_UNCONSTRAINED)]
                && $::env(STA_OUT_MAY_BE_UNCONSTRAINED) eq "1"} {
            # Shift waives hold into scan D pins, where SRAM read data end
            set worst {none - -}
        } elseif {$worst eq ""} {
            puts stderr "ERROR: no constrained $path_delay path $side of $name"
            exit 1
        }
        lassign $worst slack startpoint endpoint
        if {$slack ne "none"} {
            set slack [format %.2f $slack]
        }
        puts $slack_file [join [list $name $master $clock_pin $side $slack $startpoint $endpoint] "\t"]
    }
    incr macro_count
}
close $slack_file

file rename -force [need STA_SLACKS].part [need STA_SLACKS]
puts "macro slacks: $macro_count macros, $path_delay paths"

# Hold buffers of a final layout by the worst hold path through each, for scripts/hold_padding.py
source [file join [file dirname [info script]] sta_read.tcl]

# Repair names each hold buffer hold<N>; a lane's copies stay with the lane
set left {}
foreach pin [get_pins -quiet hold*/A] {
    dict set left [get_full_name $pin] $pin
}
set output [open [need STA_OUTPUT].part w]

# A buffer can sit on paths to several endpoints, and only the worst path of
# each endpoint comes back, so the search is repeated on the buffers still left
for {set round 1} {$round <= 8 && [dict size $left] > 0} {incr round} {
    set ends [find_timing_paths -through [dict values $left] -path_delay min -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set found 0
    foreach end $ends {
        set buffers {}
        foreach pin [[$end path] pins] {
            set name [get_full_name $pin]
            if {[dict exists $left $name]} {
                set cell [get_cells -of_objects $pin]
                lappend buffers [get_full_name $cell] [get_property [get_lib_cells -of_objects $cell] area]
                dict unset left $name
            }
        }
        if {$buffers eq {}} {
            continue
        }
        incr found [expr {[llength $buffers] / 2}]
        set endpoint [$end pin]
        set cell [get_cells -quiet -of_objects $endpoint]
        set master [expr {$cell eq "" ? "port" : [get_property $cell ref_name]}]
        set pin_name [expr {$cell eq "" ? "" : [get_property $endpoint lib_pin_name]}]
        puts $output [join [list path [get_name [get_property $end startpoint_clock]] \
            [get_name [get_property $end endpoint_clock]] [get_full_name $endpoint] $master $pin_name \
            [format %.2f [sta::time_sta_ui [$end slack]]] {*}$buffers] "\t"]
    }
    if {$found == 0} {
        break
    }
}

# Buffers on no timed path
foreach name [dict keys $left] {
    set cell [get_cells -of_objects [dict get $left $name]]
    puts $output [join [list untimed [get_full_name $cell] [get_property [get_lib_cells -of_objects $cell] area]] "\t"]
}
close $output
file rename -force [need STA_OUTPUT].part [need STA_OUTPUT]

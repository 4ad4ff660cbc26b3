# Macro queries and column placement shared by both levels

# Every block instance of a master whose name matches a regular expression
proc macros_matching {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

# Exactly one instance, or stop the flow
proc macro_matching {master_name pattern} {
    set found [macros_matching $master_name $pattern]
    if {[llength $found] != 1} {
        utl::error FLW 101 "expected one $master_name matching '$pattern', found [llength $found]"
    }
    return [lindex $found 0]
}

# Edge of the master that holds its signal pins, in R0
proc pin_edge {master} {
    set width [$master getWidth]
    set height [$master getHeight]
    set left 0
    set right 0
    set bottom 0
    set top 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$mterm getBBox]
        if {[$box xMin] == 0} { incr left }
        if {[$box xMax] == $width} { incr right }
        if {[$box yMin] == 0} { incr bottom }
        if {[$box yMax] == $height} { incr top }
    }
    set counts [list left $left right $right bottom $bottom top $top]
    set best left
    foreach {edge count} $counts {
        if {$count > [dict get $counts $best]} {
            set best $edge
        }
    }
    return $best
}

# Orientation that turns the pin edge towards east or west
proc facing_orient {master side} {
    set edge [pin_edge $master]
    if {$edge ni {left right}} {
        utl::error FLW 102 "[$master getName] has its pins on the $edge edge"
    }
    if {($edge eq "left" && $side eq "west") || ($edge eq "right" && $side eq "east")} {
        return R0
    }
    return MY
}

# Lower-left corner snapped down to the site and row grid of the core
proc snap_to_rows {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set site_width 0.054
    set row_height 0.27
    set left [ord::dbu_to_microns [$core xMin]]
    set bottom [ord::dbu_to_microns [$core yMin]]
    set x [expr {$left + floor(($x - $left) / $site_width + 1e-6) * $site_width}]
    set y [expr {$bottom + floor(($y - $bottom) / $row_height + 1e-6) * $row_height}]
    return [list $x $y]
}

# Stack macros downwards from a top edge, all facing one side, abutted or
# with a gap between them
proc place_column {insts x top side {gap 0}} {
    # one M4 track below the edge, since placement rounds to the pin tracks
    set y [expr {$top - 0.048 + $gap}]
    foreach inst $insts {
        set master [$inst getMaster]
        set y [expr {$y - $gap - [ord::dbu_to_microns [$master getHeight]]}]
        set y [lindex [snap_to_rows $x $y] 1]
        place_macro -macro_name [$inst getName] -location [snap_to_rows $x $y] \
            -orientation [facing_orient $master $side]
    }
    return $y
}

# Stack macros upwards from a bottom edge
proc place_column_up {insts x bottom side} {
    set y $bottom
    foreach inst $insts {
        set master [$inst getMaster]
        place_macro -macro_name [$inst getName] -location [snap_to_rows $x $y] \
            -orientation [facing_orient $master $side]
        set y [expr {$y + [ord::dbu_to_microns [$master getHeight]]}]
        set y [expr {[lindex [snap_to_rows $x $y] 1] + 0.27}]
    }
    return $y
}

# Partial blockage along a macro's pin edge, so that repair finds room for
# hold buffers on the SRAM inputs
proc reserve_pin_edge {inst depth density} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set edge [pin_edge [$inst getMaster]]
    set orient [$inst getOrient]
    if {$orient eq "MY"} {
        set edge [expr {$edge eq "left" ? "right" : "left"}]
    }
    set reach [ord::microns_to_dbu $depth]
    if {$edge eq "left"} {
        set x1 [expr {[$box xMin] - $reach}]
        set x2 [$box xMin]
    } else {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + $reach}]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setMaxDensity $density
}

# Ports matching glob patterns, in pattern order, bus bits in index order
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names && $name ni $matched} {
                lappend matched $name
            }
        }
        if {[llength $matched] == 0} {
            utl::error FLW 103 "no port matches '$pattern'"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Spread ports evenly along one edge segment, on the layer's tracks; with
# "names" the first argument lists port names rather than patterns
proc place_edge_pins {patterns edge layer_name from to {given patterns}} {
    set names [expr {$given eq "names" ? $patterns : [ports_in_order $patterns]}]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [ord::dbu_to_microns [$layer getPitch]]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set depth [expr {4 * $pitch}]
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    if {$step < 2 * $pitch} {
        utl::error FLW 104 "$count pins do not fit on $edge between $from and $to um"
    }
    set step [expr {floor($step / $pitch) * $pitch}]
    set position [expr {floor(($from + $step / 2) / $pitch) * $pitch}]
    foreach name $names {
        switch $edge {
            south {
                set location [list $position [ord::dbu_to_microns [$die yMin]]]
                set size [list $width $depth]
            }
            north {
                set location [list $position [ord::dbu_to_microns [$die yMax]]]
                set size [list $width $depth]
            }
            west {
                set location [list [ord::dbu_to_microns [$die xMin]] $position]
                set size [list $depth $width]
            }
            east {
                set location [list [ord::dbu_to_microns [$die xMax]] $position]
                set size [list $depth $width]
            }
        }
        place_pin -pin_name $name -layer $layer_name -location $location \
            -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Read-data and address pins of an SRAM cell, for its one-cycle loop
proc sram_loop_pins {cell} {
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
    return [list $read_data $address]
}

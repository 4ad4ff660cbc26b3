# Staging regions for global placement
# Each staging unit's registers, and the logic in their fan-in that feeds no
# other staging unit, are held in front of the staging SRAM's pins, up to the
# lane's south edge, so that the lane's same-cycle handshakes stay short.
source $::env(FLOW_DIR)/common/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set keepout_x [ord::microns_to_dbu $::env(MACRO_KEEPOUT_X)]
set reach [ord::microns_to_dbu $::env(STAGING_REGION_REACH)]

proc is_register {inst} {
    return [expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"}]
}

# Data inputs of the unit's registers, its SRAM and its lane's handshakes
proc staging_ends {index lane ram} {
    set ends {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "u_staging$index.*" [$inst getName]] && [is_register $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
                    lappend ends $iterm
                }
            }
        }
    }
    foreach iterm [$ram getITerms] {
        if {[$iterm isInputSignal] && ![string match clk* [[$iterm getMTerm] getName]]} {
            lappend ends $iterm
        }
    }
    foreach iterm [$lane getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(src|dst|res)_} [[$iterm getMTerm] getName]]} {
            lappend ends $iterm
        }
    }
    return $ends
}

# Logic in the fan-in of those ends, up to registers, macros and ports
proc fan_in {ends} {
    set cells {}
    set queue $ends
    while {[llength $queue] > 0} {
        set iterm [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock] || [is_register $inst] || [dict exists $cells [$inst getName]]} {
                continue
            }
            dict set cells [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue $input
                }
            }
        }
    }
    return $cells
}

# Lanes, their staging SRAMs and the rows in front of the SRAM's pins
# The placer keeps every other cell out of a region, so a region takes only
# STAGING_REGION_REACH um of the channel and leaves the rest to the page
# buffer's pins, the lockup latches and the lanes' output buffers.
set stagings {}
foreach lane [$block getInsts] {
    if {![[$lane getMaster] isBlock] || ![regexp {^u_lane(\d+)$} [$lane getName] -> index]} {
        continue
    }
    set ram [macro_matching fakeram7_256x256 "^u_staging$index\\."]
    set ram_box [$ram getBBox]
    set lane_box [$lane getBBox]
    set ram_pins_x 0
    set count 0
    foreach iterm [$ram getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            incr ram_pins_x $x
            incr count
        }
    }
    set facing_east [expr {$ram_pins_x / $count > ([$ram_box xMin] + [$ram_box xMax]) / 2}]

    # The region ends at the reach from the SRAM, at the next macro's keep-out
    # or at the core edge
    set bottom [$ram_box yMin]
    set top [$lane_box yMin]
    if {$facing_east} {
        set near [expr {[$ram_box xMax] + $keepout_x}]
        set far [expr {min($near + $reach, [$core xMax])}]
    } else {
        set near [expr {[$ram_box xMin] - $keepout_x}]
        set far [expr {max($near - $reach, [$core xMin])}]
    }
    foreach other [$block getInsts] {
        set box [$other getBBox]
        if {![[$other getMaster] isBlock] || $other eq $ram || $other eq $lane \
                || [$box yMax] <= $bottom || [$box yMin] >= $top} {
            continue
        }
        if {$facing_east && [$box xMin] >= $near} {
            set far [expr {min($far, [$box xMin] - $keepout_x)}]
        } elseif {!$facing_east && [$box xMax] <= $near} {
            set far [expr {max($far, [$box xMax] + $keepout_x)}]
        }
    }
    dict set stagings $index box [list [expr {min($near, $far)}] $bottom [expr {max($near, $far)}] $top]
    dict set stagings $index logic [fan_in [staging_ends $index $lane $ram]]
}

# Logic in the fan-in of more than one staging unit stays free
set owners {}
dict for {index staging} $stagings {
    foreach name [dict keys [dict get $staging logic]] {
        dict incr owners $name
    }
}
dict for {index staging} $stagings {
    lassign [dict get $staging box] left bottom right top
    set region [odb::dbRegion_create $block staging$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region staging$index]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "u_staging$index.*" [$inst getName]] && [is_register $inst]} {
            $group addInst $inst
            incr members
        }
    }
    dict for {name inst} [dict get $staging logic] {
        if {[dict get $owners $name] == 1} {
            $group addInst $inst
            incr members
        }
    }
    utl::info FLW 530 "staging $index: $members cells in ([ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom]) ([ord::dbu_to_microns $right] [ord::dbu_to_microns $top])"
}

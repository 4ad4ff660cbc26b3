# After the tree: SRAM clock leaves, scan order, constraints again, repair

set block [ord::get_db_block]

# Driver of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Port at the root of a clock net through buffers and inverters, with the
# number of inversions; "gated" when a clock gate or other logic is on the way
proc clock_net_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return {gated 0}
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return {gated 0}
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            incr inversions
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {gated 0}
}

# Leaf nets of each clock: driven by a tree cell, loading registers, upright
proc register_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                incr registers
            }
        }
        if {$registers == 0} {
            continue
        }
        lassign [clock_net_root $net] root inversions
        if {$root eq "gated" || $inversions % 2 != 0} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        dict lappend leaves $root [list $net $x $y]
    }
    return $leaves
}

# Each SRAM clock pin gets a leaf buffer of its own, fed from the net that
# feeds the nearest register leaf, so that the SRAM is clocked with the
# registers. A pin takes as much as 25 fF, so hung on a register leaf it
# slowed that leaf's edges far past the slew limit. Only leaves within a few
# ps of the clock's median leaf are taken, because the tree builder delays
# some leaves on purpose for their paths.
global sram_clock_pins
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves {}
dict for {root entries} [register_leaves] {
    set arrivals {}
    foreach leaf $entries {
        set driver [net_driver [lindex $leaf 0]]
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    foreach leaf $entries arrival $arrivals {
        if {abs($arrival - $median) <= $::env(SRAM_LEAF_WINDOW)} {
            dict lappend leaves $root $leaf
        }
    }
}
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach entry $sram_clock_pins {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm clk]
    lassign [clock_net_root [$block findNet $net_name]] root
    if {![dict exists $leaves $root]} {
        utl::error FLW 511 "no register tree of $root for $inst_name"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best NULL
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_driver [[net_driver $best] getInst]
    set feed NULL
    foreach input [$leaf_driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set feed [$input getNet]
        }
    }

    # The buffer stands just off the pin edge; legalization finds its site
    set box [$inst getBBox]
    set step [ord::microns_to_dbu 1.0]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $step - [$buffer_master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $step}]
    }
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_[string map {. _} [$inst getName]]"]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block "clknet_sram_[string map {. _} [$inst getName]]"]
    $sram_net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect $feed
        } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $sram_net
        }
    }
    $iterm connect $sram_net
    utl::info FLW 512 "$inst_name clock from [$feed getName], beside [$best getName]"
}
global_connect

source $::env(FLOW_DIR)/common/scan_reorder.tcl

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_cts_skew.rpt
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1 >> $::env(REPORTS_DIR)/4_cts_skew.rpt

# After the tree: SRAM clock leaves, block clock pins, scan order, constraints again, repair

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

# Net on the single input of a buffer, or NULL
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# New placed buffer from a clock net onto a new clock net, which it returns
proc clock_buffer {master inst_name net_name x y feed} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $inst_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} {
            $buffer_pin connect $feed
        } elseif {[$buffer_pin isOutputSignal]} {
            $buffer_pin connect $net
        }
    }
    return $net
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
    set feed [input_net [[net_driver $best] getInst]]

    # A macro whose read data start a long path takes its buffer from one
    # tree level nearer the root, which clocks it about one buffer earlier.
    # Only macros named in SRAM_EARLY_PATTERN get this offset.
    if {[info exists ::env(SRAM_EARLY_PATTERN)] && [regexp $::env(SRAM_EARLY_PATTERN) $inst_name]} {
        set upper [net_driver $feed]
        if {$upper ne "NULL" && [input_net [$upper getInst]] ne "NULL"} {
            set feed [input_net [$upper getInst]]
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
    set name "sram_[string map {. _} [$inst getName]]"
    set sram_net [clock_buffer $buffer_master "clkbuf_$name" "clknet_$name" $x $pin_y $feed]
    $iterm connect $sram_net
    utl::info FLW 512 "$inst_name clock from [$feed getName], beside [$best getName]"
}
global_connect

# Hardened blocks on the scan chains: clock pin delay and lockup latches
# The tree builder balances a block by the longest insertion of its view, which
# leaves the block's registers at the early end of the top's. A few buffers
# at each block's clock pin (BLOCK_CLOCK_DELAY) centre them, which the scan
# input of the first block needs. The lockup latch in front of each block is
# then clocked from the net at that block's clock pin: on the register tree it
# opened about the block's own insertion delay later, too late for the block's
# half-period scan input budget in the functional mode.
proc through_repeaters {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match HB* $master]} {
                return $iterm
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set next [$output getNet]
                }
            }
        }
        if {$next eq "NULL"} {
            return NULL
        }
        set net $next
    }
    return NULL
}
if {[info exists ::env(SCAN_BLOCKS)] && $::env(SCAN_BLOCKS) ne ""} {
    foreach pattern $::env(SCAN_BLOCKS) {
        set instance [$block findInst $pattern]
        set clock_pin [$instance findITerm $::env(SCAN_BLOCK_CLOCK)]
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        set step 0
        foreach cell $::env(BLOCK_CLOCK_DELAY) {
            set feed [$clock_pin getNet]
            set name "clkdelay_[$instance getName]_[incr step]"
            set delayed [clock_buffer [[ord::get_db] findMaster $cell] $name "clknet_$name" \
                $pin_x [expr {$pin_y - [ord::microns_to_dbu 2.0]}] $feed]
            $clock_pin disconnect
            $clock_pin connect $delayed
        }
    }
    global_connect

    set moved 0
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]]} {
            continue
        }
        set target [through_repeaters [[$inst findITerm Q] getNet]]
        if {$target eq "NULL" || ![[[$target getInst] getMaster] isBlock]} {
            continue
        }
        set clock_net [[[$target getInst] findITerm $::env(SCAN_BLOCK_CLOCK)] getNet]
        set latch_clock [$inst findITerm CLK]
        $latch_clock disconnect
        $latch_clock connect $clock_net
        incr moved
    }
    utl::info FLW 513 "$moved lockup latches clocked from the clock pin of the block they feed"
}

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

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

# Removes a buffer made by clock_buffer, with its output net
proc remove_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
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

# Delay at a clock's root
# In shift the tester times the three clocks together, and at the top the
# clk_fab tree ends about 250 ps before the clk_core tree. Every path between
# them then wanted that much hold padding, which also lengthened the fabric
# to core crossings. A chain of buffers at the clock's port (CLOCK_ROOT_DELAY:
# port, cell, count) moves the whole tree later within its insertion budget.
if {[info exists ::env(CLOCK_ROOT_DELAY)]} {
    foreach {port cell count} $::env(CLOCK_ROOT_DELAY) {
        set bterm [$block findBTerm $port]
        set root [$bterm getNet]
        set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {max([$box yMin], [[$block getCoreArea] yMin]) + [ord::microns_to_dbu 1.0]}]
        set feed $root
        for {set step 1} {$step <= $count} {incr step} {
            set feed [clock_buffer [[ord::get_db] findMaster $cell] "clkroot_${port}_$step" \
                "clknet_root_${port}_$step" $x $y $feed]
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $feed
        }
        utl::info FLW 516 "$port: $count $cell at the root, [llength $loads] loads behind them"
    }
    global_connect
}

# Hardened blocks: clock pin arrival
# The tree builder balances a block's clock pin by the insertion of its view,
# but on the top its estimate of the long branches up to the lanes came out
# about 110 ps short of global routing's, and the lanes' registers were
# clocked 120 ps after the top's. Each block pin therefore hangs on a buffer
# beside it, fed from the tree net above it that brings the pin nearest to
# the top registers' mean arrival less the block's insertion
# (BLOCK_CLOCK_INSERTION) and less BLOCK_CLOCK_EARLY for the estimate. The
# lockup latches in front of the blocks stay on the register tree, because the
# scan paths through the blocks are false in the functional mode, and in shift
# the latch gives half a period either way.
if {[info exists ::env(SCAN_BLOCKS)] && $::env(SCAN_BLOCKS) ne ""} {
    # Mean arrival at the top's own registers of the blocks' clock
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $::env(SCAN_BLOCK_CLOCK) -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set target [expr {$total / $count - $::env(BLOCK_CLOCK_INSERTION) - $::env(BLOCK_CLOCK_EARLY)}]
    utl::info FLW 514 [format "block clock pins aimed at %.1f ps, %d registers" $target $count]

    foreach pattern $::env(SCAN_BLOCKS) {
        set instance [$block findInst $pattern]
        set clock_pin [$instance findITerm $::env(SCAN_BLOCK_CLOCK)]
        set pin_name "[$instance getName]/$::env(SCAN_BLOCK_CLOCK)"
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        set original [$clock_pin getNet]

        # Tree nets from the pin up to the root
        set ancestors {}
        set net $original
        while {[llength $ancestors] < 16} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                break
            }
            set net [input_net [$driver getInst]]
            if {$net eq "NULL"} {
                break
            }
            lappend ancestors $net
        }

        # A chain of buffers from each of them to the pin, one at least every
        # BLOCK_CLOCK_REACH um and the last beside the pin, tried in turn
        set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
        set reach [ord::microns_to_dbu $::env(BLOCK_CLOCK_REACH)]
        set pin_y [expr {$pin_y - [ord::microns_to_dbu 2.0]}]
        set best_chain {}
        set best_error 1e9
        set trial 0
        foreach net [linsert $ancestors 0 $original] {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                set box [[lindex [$net getBTerms] 0] getBBox]
                set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
                set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                lassign [$driver getAvgXY] found start_x start_y
            }
            set span [expr {abs($pin_x - $start_x) + abs($pin_y - $start_y)}]
            set count [expr {max(1, int(ceil(double($span) / $reach)))}]
            set chain {}
            set feed $net
            for {set step 1} {$step <= $count} {incr step} {
                set x [expr {$start_x + ($pin_x - $start_x) * $step / $count}]
                set y [expr {$start_y + ($pin_y - $start_y) * $step / $count}]
                set name "clkblock_[$instance getName]_[incr trial]_$step"
                set feed [clock_buffer $master $name "clknet_$name" $x $y $feed]
                lappend chain $name
            }
            $clock_pin disconnect
            $clock_pin connect $feed
            estimate_parasitics -placement
            set arrival [get_property [get_pins $pin_name] arrival_max_rise]
            utl::info FLW 517 [format "%s: %.1f ps from %s through %d buffers" \
                $pin_name $arrival [$net getName] $count]
            set error [expr {abs($arrival - $target)}]
            if {$error < $best_error} {
                foreach name $best_chain {
                    remove_buffer $name
                }
                set best_error $error
                set best_chain $chain
                set best_net $net
                set best_arrival $arrival
            } else {
                $clock_pin disconnect
                foreach name $chain {
                    remove_buffer $name
                }
            }
        }
        set feed [[[$block findInst [lindex $best_chain end]] findITerm Y] getNet]
        $clock_pin disconnect
        $clock_pin connect $feed
        utl::info FLW 515 [format "%s from %s through %d buffers, %.1f ps at the pin" \
            $pin_name [$best_net getName] [llength $best_chain] $best_arrival]
    }
    global_connect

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

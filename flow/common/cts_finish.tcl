# After the tree: SRAM clock chains, block clock pins, scan order, constraints again, repair

set block [ord::get_db_block]

source $::env(FLOW_DIR)/common/net_helpers.tcl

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

# Removes the chain of buffers that hang_by_arrival put in front of a pin
proc remove_chain {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    while {$net ne "NULL" && [regexp {^clknet_clk(sram|block)_} [$net getName]] && [llength [$net getITerms]] == 1} {
        set inst [[net_driver $net] getInst]
        set feed [input_net $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $feed
    }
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

# Clock pins of the level's own registers of a clock, every step-th of them
proc register_sample {clock step} {
    set pins {}
    set index 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        if {[incr index] % $step == 0} {
            lappend pins $pin
        }
    }
    return $pins
}

# Mean late arrival over clock pins
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Tree nets from a net up to its root, the net first
proc tree_ancestors {net {depth 16}} {
    set nets [list $net]
    while {[llength $nets] <= $depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set net [input_net [$driver getInst]]
        if {$net eq "NULL"} {
            break
        }
        lappend nets $net
    }
    return $nets
}

# Chain of buffers of a master from a net to the point x y, one at least
# every reach dbu and count more, the last of its own master; returns the
# buffer names
proc buffer_chain {net x y reach count chain_master last prefix} {
    set master [[ord::get_db] findMaster $chain_master]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [$driver getAvgXY] found start_x start_y
    }
    set span [expr {abs($x - $start_x) + abs($y - $start_y)}]
    set count [expr {max(1, int(ceil(double($span) / $reach))) + $count}]
    set chain {}
    set feed $net
    for {set step 1} {$step <= $count} {incr step} {
        if {$step == $count} {
            set master [[ord::get_db] findMaster $last]
        }
        set buffer_x [expr {$start_x + ($x - $start_x) * $step / $count}]
        set buffer_y [expr {$start_y + ($y - $start_y) * $step / $count}]
        set name "${prefix}_$step"
        set feed [clock_buffer $master $name "clknet_$name" $buffer_x $buffer_y $feed]
        lappend chain $name
    }
    return $chain
}

# Hangs a clock pin on the tree by its arrival. From each candidate net a
# chain of buffers runs to the point x y, one buffer at least every reach um
# and, with extra, one or more buffers besides. Each chain is tried on the
# pin with placement parasitics. A chain near the root loads the whole tree
# and moves the registers, so with reference pins the target counts from
# their mean arrival in the same trial. Near the target the last buffer is also
# tried in the other sizes of CLOCK_LEAF_BUFFERS, which moves the arrival by
# a few ps where whole buffers step by about 25. The chain whose arrival lies
# nearest the target stays, each buffer past the first counting as
# CLOCK_CHAIN_PENALTY ps off, because global routing laid a three-buffer chain
# to a page buffer 25 ps later than its estimate. Returns the arrival and the
# feeding net.
proc hang_by_arrival {iterm x y candidates target reference master reach extra prefix} {
    set block [ord::get_db_block]
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set reach [ord::microns_to_dbu $reach]
    set best_chain {}
    set best_error 1e9
    set trial 0
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    foreach net $candidates {
        for {set count 0} {$count <= $extra} {incr count} {
            set masters [list $master]
            while {[llength $masters] > 0} {
                set masters [lassign $masters last]
                set chain [buffer_chain $net $x $y $reach $count $master $last "${prefix}_[incr trial]"]
                $iterm connect [[[$block findInst [lindex $chain end]] findITerm Y] getNet]
                estimate_parasitics -placement
                set arrival [get_property [get_pins $pin_name] arrival_max_rise]
                set aim $target
                if {[llength $reference] > 0} {
                    set aim [expr {$target + [mean_arrival $reference]}]
                }
                utl::info FLW 517 [format "%s: %.1f ps against %.1f from %s through %d buffers, the last %s" \
                    $pin_name $arrival $aim [$net getName] [llength $chain] $last]
                $iterm disconnect
                set error [expr {abs($arrival - $aim)}]
                if {$last eq $master && $error < $::env(CLOCK_LEAF_RANGE)} {
                    set masters [lsearch -all -inline -not -exact $::env(CLOCK_LEAF_BUFFERS) $last]
                }
                set error [expr {$error + $::env(CLOCK_CHAIN_PENALTY) * ([llength $chain] - 1)}]
                if {$error < $best_error} {
                    foreach name $best_chain {
                        remove_buffer $name
                    }
                    set best_error $error
                    set best_chain $chain
                    set best_net $net
                    set best_arrival $arrival
                    set best_aim $aim
                } else {
                    foreach name $chain {
                        remove_buffer $name
                    }
                }
            }
        }
    }
    $iterm connect [[[$block findInst [lindex $best_chain end]] findITerm Y] getNet]
    utl::info FLW 515 [format "%s from %s through %d buffers, %.1f ps at the pin against %.1f" \
        $pin_name [$best_net getName] [llength $best_chain] $best_arrival $best_aim]
    return [list $best_arrival $best_net]
}

# SRAM clock pins
# Each SRAM clock pin hangs on a chain of buffers of its own, so that its
# 25 fF never slows a register leaf. The chain starts at the feed of one of
# the register leaves nearest the pin or at any tree net above it, and is
# chosen by the arrival at the pin against the mean register arrival. A chain
# chosen by distance alone could cross a macro from a far tree net, and ended
# 54 ps late after routing. Only leaves within a few ps of the clock's median
# leaf are taken, because the tree builder delays some leaves on purpose for
# their paths. The clock port itself is never a start, because its driver
# slowed the whole tree by some 40 ps under the extra wire. Macros named in
# SRAM_EARLY_PATTERN are aimed at SRAM_EARLY_OFFSET ps from the mean, their
# declared offset.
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
    dict set samples $root [register_sample $root 8]
}

set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set step [ord::microns_to_dbu 1.0]
set sram_chains {}
foreach entry $sram_clock_pins {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    lassign [clock_net_root [$block findNet $net_name]] root
    if {![dict exists $leaves $root]} {
        utl::error FLW 511 "no register tree of $root for $inst_name"
    }
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y

    # The last buffer stands just off the pin edge; legalization finds its site
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $step - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $step}]
    }

    set nearest [lsort -integer -index 0 [lmap leaf [dict get $leaves $root] {
        lassign $leaf net leaf_x leaf_y
        list [expr {abs($leaf_x - $x) + abs($leaf_y - $pin_y)}] $net
    }]]
    set candidates {}
    foreach pair [lrange $nearest 0 2] {
        set feed [input_net [[net_driver [lindex $pair 1]] getInst]]
        foreach net [tree_ancestors $feed] {
            if {$net ni $candidates && [net_driver $net] ne "NULL"} {
                lappend candidates $net
            }
        }
    }

    set offset 0.0
    if {[info exists ::env(SRAM_EARLY_PATTERN)] && [regexp $::env(SRAM_EARLY_PATTERN) $inst_name]} {
        set offset $::env(SRAM_EARLY_OFFSET)
    }
    lappend sram_chains [list $inst_name $x $pin_y $candidates $offset [dict get $samples $root]]
}

# Chains hung later load the tree above the earlier ones, so a second pass
# hangs again every pin that has moved off its aim by more than
# SRAM_CLOCK_SLACK ps.
foreach chain $sram_chains {
    lassign $chain inst_name x y candidates offset sample
    hang_by_arrival [[$block findInst $inst_name] findITerm clk] $x $y $candidates $offset $sample \
        $::env(SRAM_CLOCK_BUFFER) $::env(SRAM_CLOCK_REACH) 1 "clksram_[string map {. _} $inst_name]"
}
estimate_parasitics -placement
foreach chain $sram_chains {
    lassign $chain inst_name x y candidates offset sample
    set iterm [[$block findInst $inst_name] findITerm clk]
    set arrival [get_property [get_pins $inst_name/clk] arrival_max_rise]
    set aim [expr {[mean_arrival $sample] + $offset}]
    if {abs($arrival - $aim) <= $::env(SRAM_CLOCK_SLACK)} {
        continue
    }
    utl::info FLW 518 [format "%s/clk at %.1f ps against %.1f, hung again" $inst_name $arrival $aim]
    remove_chain $iterm
    hang_by_arrival $iterm $x $y $candidates $offset $sample \
        $::env(SRAM_CLOCK_BUFFER) $::env(SRAM_CLOCK_REACH) 1 "clksram_[string map {. _} $inst_name]_again"
    estimate_parasitics -placement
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
# clocked 120 ps after the top's. Each block pin therefore hangs on a chain of
# buffers from the tree net above it that brings the pin nearest to the top
# registers' mean arrival less the block's insertion (BLOCK_CLOCK_INSERTION)
# and less BLOCK_CLOCK_EARLY. The lockup latches in front of the blocks stay
# on the register tree, because the scan paths through the blocks are false
# in the functional mode, and in shift the latch gives half a period either
# way.
#
# The lane is signed off in shift with all its clock pins switching together,
# and at FF its paths from clk_ring to clk_core kept 45 ps of hold and those
# back 67 ps. The pins of BLOCK_PAIRED_CLOCKS are therefore aimed
# BLOCK_PAIRED_LAG ps after the SCAN_BLOCK_CLOCK pin of the same block, on a
# chain from the tree net above the nearest register leaf of their clock or
# any net above it. Where the tree is too far for that, the pin comes later,
# because a later clk_core pin would cost the lane's outputs their setup into
# the top.
if {[info exists ::env(SCAN_BLOCKS)] && $::env(SCAN_BLOCKS) ne ""} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set sample [register_sample $::env(SCAN_BLOCK_CLOCK) 8]
    set target [expr {-$::env(BLOCK_CLOCK_INSERTION) - $::env(BLOCK_CLOCK_EARLY)}]
    utl::info FLW 514 [format "block clock pins aimed at %.1f ps from the mean register" $target]
    set paired {}
    set paired_pins {}
    if {[info exists ::env(BLOCK_PAIRED_CLOCKS)]} {
        set paired $::env(BLOCK_PAIRED_CLOCKS)
    }

    set gap [ord::microns_to_dbu 2.0]
    foreach name $::env(SCAN_BLOCKS) {
        set instance [$block findInst $name]
        set box [$instance getBBox]
        foreach clock [concat $::env(SCAN_BLOCK_CLOCK) $paired] {
            set iterm [$instance findITerm $clock]
            lassign [$iterm getAvgXY] found pin_x pin_y

            # The last buffer stands just outside the edge that holds the pin
            set edges [list \
                [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $pin_y] \
                [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $gap}] $pin_y] \
                [expr {$pin_y - [$box yMin]}] [list $pin_x [expr {[$box yMin] - $gap}]] \
                [expr {[$box yMax] - $pin_y}] [list $pin_x [expr {[$box yMax] + $gap}]]]
            set point [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
            set prefix "clkblock_${name}_$clock"

            if {$clock eq $::env(SCAN_BLOCK_CLOCK)} {
                lassign [hang_by_arrival $iterm {*}$point [tree_ancestors [$iterm getNet]] $target $sample \
                    $::env(BLOCK_CLOCK_BUFFER) $::env(BLOCK_CLOCK_REACH) 2 $prefix] first
                continue
            }
            set nearest [lsort -integer -index 0 [lmap leaf [dict get $leaves $clock] {
                lassign $leaf net leaf_x leaf_y
                list [expr {abs($leaf_x - [lindex $point 0]) + abs($leaf_y - [lindex $point 1])}] $net
            }]]
            set candidates {}
            foreach pair [lrange $nearest 0 2] {
                foreach net [tree_ancestors [input_net [[net_driver [lindex $pair 1]] getInst]]] {
                    if {$net ni $candidates} {
                        lappend candidates $net
                    }
                }
            }
            hang_by_arrival $iterm {*}$point $candidates [expr {$first + $::env(BLOCK_PAIRED_LAG)}] {} \
                $::env(BLOCK_CLOCK_BUFFER) $::env(BLOCK_CLOCK_REACH) 2 $prefix
            lappend paired_pins [list $name $clock $point $candidates $prefix]
        }
    }

    # Chains hung later load the nets above the earlier ones, the root delay's
    # BUFx4 most: in run signoff-top-10 lane 0's clk_ring pin was hung at
    # 235.9 ps against 239.7 and stood at 363 ps once the other lanes' chains
    # hung on the root delay's nets, so the lanes' ring registers ended 153 ps
    # after the top's. Up to BLOCK_PAIRED_PASSES more passes hang again every
    # paired pin more than BLOCK_PAIRED_SLACK ps off its aim.
    for {set pass 1} {$pass <= $::env(BLOCK_PAIRED_PASSES)} {incr pass} {
        estimate_parasitics -placement
        set again 0
        foreach entry $paired_pins {
            lassign $entry name clock point candidates prefix
            set aim [expr {[get_property [get_pins $name/$::env(SCAN_BLOCK_CLOCK)] arrival_max_rise] \
                + $::env(BLOCK_PAIRED_LAG)}]
            set arrival [get_property [get_pins $name/$clock] arrival_max_rise]
            if {abs($arrival - $aim) <= $::env(BLOCK_PAIRED_SLACK)} {
                continue
            }
            utl::info FLW 519 [format "%s/%s at %.1f ps against %.1f, hung again" $name $clock $arrival $aim]
            set iterm [[$block findInst $name] findITerm $clock]
            remove_chain $iterm
            hang_by_arrival $iterm {*}$point $candidates $aim {} \
                $::env(BLOCK_CLOCK_BUFFER) $::env(BLOCK_CLOCK_REACH) 2 "${prefix}_again$pass"
            estimate_parasitics -placement
            incr again
        }
        if {$again == 0} {
            break
        }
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

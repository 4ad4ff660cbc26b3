# Scan stitching by location, after a first global placement
# Flops are split by y into equal slabs, one chain each, and ordered through
# three bands per slab from west to east and back. Within a chain the flops of
# each clock come together, the clock with most flops last, so that every
# chain of a level ends on the same clock. Where a level holds hardened
# blocks, each chain runs through them first and then through the level's own
# flops from east to west. A lockup latch goes in at each change of clock and
# in front of each hardened block on the chain.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]

# First placement, unless the step has placed already
set placed 1
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set placed 0
        break
    }
}
if {!$placed} {
    global_placement -skip_io -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Clock source of a register: follow gates and buffers back to a port
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set source [$driver getInst]
        set input NULL
        foreach iterm [$source getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && ($pin eq "CLK" || $pin eq "A")} {
                set input $iterm
                break
            }
        }
        if {$input eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    return none
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 301 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Cut a net from whatever drove it, and remove drivers left with no load
proc take_over_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        $iterm disconnect
        if {[[$driver getMaster] isBlock]} {
            continue
        }
        set inputs {}
        set loaded 0
        foreach other [$driver getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$other isOutputSignal]} {
                set loaded 1
            } else {
                lappend inputs $other_net
            }
        }
        if {!$loaded} {
            odb::dbInst_destroy $driver
            foreach input $inputs {
                if {[llength [$input getBTerms]] > 0 || [llength [$input getITerms]] > 1} {
                    continue
                }
                take_over_net $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# Drop a net that no longer joins anything, with a driver left without loads
proc release_net {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        return
    }
    take_over_net $net
    odb::dbNet_destroy $net
}

proc add_lockup {location clock_net} {
    set block [ord::get_db_block]
    set name "scan_lockup_[incr ::lockup_count]"
    set latch [odb::dbInst_create $block $::lockup_master $name]
    $latch setLocation [lindex $location 0] [lindex $location 1]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect $clock_net
    return $latch
}
set ::lockup_master $lockup_master
set ::lockup_count 0

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        set location [$inst getLocation]
        lappend flops [list $inst [lindex $location 0] [lindex $location 1] [clock_root $inst]]
    }
}
set total [llength $flops]
if {$total < $chain_count} {
    utl::error FLW 302 "only $total scan flops for $chain_count chains"
}

# Clocks by the number of their flops, the largest last
set clock_counts {}
foreach flop $flops {
    dict incr clock_counts [lindex $flop 3]
}
set clock_order [lmap pair [lsort -integer -index 1 [lsort -index 0 [lmap {clock count} $clock_counts {list $clock $count}]]] {lindex $pair 0}]

# Blocks on the chains of this level, as given by the flow
set blocks {}
if {[info exists ::env(SCAN_BLOCKS)] && $::env(SCAN_BLOCKS) ne ""} {
    foreach pattern $::env(SCAN_BLOCKS) {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [regexp "^${pattern}$" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            utl::error FLW 303 "expected one block matching $pattern, found [llength $found]"
        }
        lappend blocks [lindex $found 0]
    }
}

# Equal slabs by y, then three bands each
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set slab [lrange $flops $first $last]
    set size [llength $slab]
    set ordered {}
    if {[llength $blocks] > 0} {
        # The segment follows the blocks and must end near the west pins, so
        # each clock's flops are walked from east to west.
        set ordered [lsort -integer -decreasing -index 1 $slab]
    } else {
        for {set band 0} {$band < 3} {incr band} {
            set part [lrange $slab [expr {$band * $size / 3}] [expr {($band + 1) * $size / 3 - 1}]]
            if {$band % 2 == 0} {
                lappend ordered {*}[lsort -integer -index 1 $part]
            } else {
                lappend ordered {*}[lsort -integer -decreasing -index 1 $part]
            }
        }
    }
    # Clocks in a fixed order keep the lockup latches to one per change
    set by_clock {}
    foreach clock $clock_order {
        foreach flop $ordered {
            if {[lindex $flop 3] eq $clock} {
                lappend by_clock $flop
            }
        }
    }
    lappend chains $by_clock
}

# Stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set chain 0
foreach members $chains {
    set in_net [port_net "$::env(SCAN_IN_PORT)\[$chain\]"]
    set previous_net $in_net
    set previous_inst NULL
    set previous_clock ""
    set previous_clock_net NULL
    set latches 0

    # Blocks first, each behind a lockup latch at its scan input
    foreach instance $blocks {
        set block_clock_net [[$instance findITerm $::env(SCAN_BLOCK_CLOCK)] getNet]
        set scan_input [$instance findITerm "$::env(SCAN_IN_PORT)\[$chain\]"]
        set scan_output [$instance findITerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
        set latch [add_lockup [lrange [$scan_input getAvgXY] 1 2] \
            [expr {$previous_clock_net eq "NULL" ? $block_clock_net : $previous_clock_net}]]
        [$latch findITerm D] connect $previous_net
        set previous_net [output_net $latch Q]
        incr latches
        foreach iterm [list $scan_input $scan_output] {
            set old_net [$iterm getNet]
            if {$old_net ne "NULL"} {
                $iterm disconnect
                release_net $old_net
            }
        }
        $scan_input connect $previous_net
        set previous_net [odb::dbNet_create $block "scan_chain${chain}_[$instance getName]"]
        $scan_output connect $previous_net
        set previous_inst $instance
        set previous_clock $::env(SCAN_BLOCK_CLOCK)
        set previous_clock_net $block_clock_net
    }

    # Then the flops of this level, a lockup latch at each change of clock
    foreach flop $members {
        lassign $flop inst x y clock
        if {$previous_inst ne "NULL" && $clock ne $previous_clock} {
            set near [expr {[[$previous_inst getMaster] isBlock] ? $inst : $previous_inst}]
            set latch [add_lockup [$near getLocation] $previous_clock_net]
            [$latch findITerm D] connect $previous_net
            set previous_net [output_net $latch Q]
            incr latches
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [output_net $inst QN]
        set previous_inst $inst
        set previous_clock $clock
        set previous_clock_net [[$inst findITerm CLK] getNet]
    }

    # The last element drives the scan output port
    set out_net [port_net "$::env(SCAN_OUT_PORT)\[$chain\]"]
    take_over_net $out_net
    set iterms [$previous_net getITerms]
    if {[llength $iterms] == 1 && [llength [$previous_net getBTerms]] == 0} {
        set driver [lindex $iterms 0]
        $driver disconnect
        odb::dbNet_destroy $previous_net
        $driver connect $out_net
    } else {
        # a flop output that also feeds logic: the port joins its net
        set out_term [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
        $out_term disconnect
        if {[llength [$out_net getITerms]] == 0} {
            odb::dbNet_destroy $out_net
        }
        $out_term connect $previous_net
    }
    puts $report [format "chain %d flops %d lockup_latches %d blocks %d" \
        $chain [llength $members] $latches [llength $blocks]]
    incr chain
}
close $report
utl::info FLW 304 "scan: $total flops in $chain_count chains, $::lockup_count lockup latches"

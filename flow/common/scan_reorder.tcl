# Scan reorder by clock leaf, once the tree stands
# Neighbours on a chain that hang on different leaves see the skew and the
# derates of both branches, and on the first tree each such step took hold
# buffers. Within every run of flops between fixed points (the scan input, a
# lockup latch, a hardened block, the last flop before either, or the scan
# output) the flops of one leaf are brought together, and leaves follow in the
# tree's own order, so that a change of leaf mostly parts only below a shared
# buffer. Chains keep their flops and lengths.

set block [ord::get_db_block]

proc scan_is_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc scan_is_lockup {inst} {
    return [string match scan_lockup_* [$inst getName]]
}

# Net after a chain element; a hardened block continues on its scan output of
# the same chain
proc scan_output {inst {input NULL}} {
    if {[[$inst getMaster] isBlock]} {
        regsub {^[^\[]+} [[$input getMTerm] getName] $::env(SCAN_OUT_PORT) pin
        return [[$inst findITerm $pin] getNet]
    }
    set pin [expr {[scan_is_flop $inst] ? "QN" : "Q"}]
    return [[$inst findITerm $pin] getNet]
}

# Single-input buffers and inverters that repair put on a net
proc scan_is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

# Chain loads behind a net, through repeaters: {iterm inversions}
proc scan_chain_loads {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[scan_is_flop $inst] && $pin eq "SI"} {
            lappend found [list $iterm $inversions]
        } elseif {[scan_is_lockup $inst] && $pin eq "D"} {
            lappend found [list $iterm $inversions]
        } elseif {[[$inst getMaster] isBlock] && [string match "$::env(SCAN_IN_PORT)\\\[*" $pin]} {
            lappend found [list $iterm $inversions]
        } elseif {[scan_is_repeater $inst]} {
            set step [string match INV* [[$inst getMaster] getName]]
            foreach iterm_out [$inst getITerms] {
                if {[$iterm_out isOutputSignal] && [$iterm_out getNet] ne "NULL"} {
                    lappend found {*}[scan_chain_loads [$iterm_out getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    return $found
}

# Remove repeaters left with no load
proc scan_release {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [scan_is_repeater $inst]} {
            set inputs {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                    lappend inputs [$other getNet]
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            foreach input $inputs {
                scan_release $input
            }
            return
        }
    }
}

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour order of flops from a start point
proc scan_walk {flops start} {
    set order {}
    lassign $start x y
    while {[llength $flops] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $flops {
            lassign [scan_location $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set flops [lreplace $flops $best $best]
        lassign [scan_location $flop] x y
    }
    return $order
}

# Tree cells from the root down to a leaf net, as a sort key: leaves next to
# each other in this order share the most of their way from the root
proc scan_leaf_key {net} {
    set names {}
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set names [linsert $names 0 [$inst getName]]
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net $input
    }
    return [join $names /]
}

# New order of a run: leaves in tree order, ending with the leaf of the fixed
# last flop, and the flops of a leaf by nearest neighbour
proc scan_run_order {run start} {
    set tail [lindex $run end]
    set groups {}
    set keys {}
    foreach flop $run {
        set leaf [[$flop findITerm CLK] getNet]
        set name [$leaf getName]
        if {![dict exists $keys $name]} {
            dict set keys $name [scan_leaf_key $leaf]
        }
        if {$flop ne $tail} {
            dict lappend groups $name $flop
        }
    }
    set tail_leaf [[[$tail findITerm CLK] getNet] getName]
    set ranked [lsort -index 1 [lmap name [dict keys $keys] {list $name [dict get $keys $name]}]]
    set names [lmap entry $ranked {lindex $entry 0}]
    set at [lsearch -exact $names $tail_leaf]
    set names [concat [lrange $names [expr {$at + 1}] end] [lrange $names 0 $at]]
    set order {}
    set here $start
    foreach name $names {
        if {![dict exists $groups $name]} {
            continue
        }
        set walked [scan_walk [dict get $groups $name] $here]
        lappend order {*}$walked
        set here [scan_location [lindex $walked end]]
    }
    lappend order $tail
    return $order
}

set leaf_changes_before 0
set leaf_changes_after 0
set reordered 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    set net [$port getNet]

    # Trace the chain: runs of flops between fixed points
    set runs {}
    set run {}
    set run_source $net
    set sources {}
    set odd 0
    while {1} {
        set loads [scan_chain_loads $net]
        if {[llength $loads] != 1} {
            break
        }
        lassign [lindex $loads 0] iterm inversions
        if {$inversions % 2} {
            set odd 1
        }
        set inst [$iterm getInst]
        if {[scan_is_flop $inst]} {
            if {[llength $run] == 0} {
                set run_source [$iterm getNet]
            }
            lappend run $inst
        } else {
            if {[llength $run] > 0} {
                lappend runs $run
                lappend sources $run_source
            }
            set run {}
        }
        set net [scan_output $inst $iterm]
    }
    if {[llength $run] > 0} {
        lappend runs $run
        lappend sources $run_source
    }
    if {$odd} {
        utl::warn FLW 521 "chain $chain has an inverting repeater, left as stitched"
        continue
    }

    # Restitch each run in its new order
    foreach run $runs source $sources {
        if {[llength $run] < 3} {
            continue
        }
        set driver_location [scan_location [lindex $run 0]]
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_location [scan_location [$iterm getInst]]
            }
        }
        set order [scan_run_order $run $driver_location]
        set previous_leaf ""
        foreach flop $run {
            set leaf [[$flop findITerm CLK] getNet]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr leaf_changes_before
            }
            set previous_leaf $leaf
        }
        set old_nets {}
        set previous_net $source
        set previous_leaf ""
        foreach flop $order {
            set scan_input [$flop findITerm SI]
            set old_net [$scan_input getNet]
            if {$old_net ne $previous_net} {
                $scan_input disconnect
                $scan_input connect $previous_net
                lappend old_nets [$old_net getName]
            }
            set previous_net [scan_output $flop]
            set leaf [[$flop findITerm CLK] getNet]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr leaf_changes_after
            }
            set previous_leaf $leaf
        }
        foreach name [lsort -unique $old_nets] {
            set old_net [$block findNet $name]
            if {$old_net ne "NULL"} {
                scan_release $old_net
            }
        }
        incr reordered
    }
}
utl::info FLW 522 "scan reorder: $reordered runs, leaf changes along the chains $leaf_changes_before before,\
    $leaf_changes_after after"

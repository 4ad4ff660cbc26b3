# SRAM clock pins trimmed on the routed database from the extracted wires
#
# The tree step hangs each SRAM clock pin on a chain of buffers of its own,
# aimed from placement estimates. After routing the lane's register tree came
# out some 14 ps faster than its estimate while the chains kept theirs, and
# one link bank stood 15.7 ps after the mean register (run signoff-lane-4).
# Here each chain whose pin lies more than ECO_SRAM_CLOCK_WINDOW ps off its
# aim (the mean late arrival of the clock's registers, plus the declared
# offset of SRAM_EARLY_PATTERN) is resized one buffer at a time among
# ECO_SRAM_CLOCK_BUFFERS, the best single change first, while that brings it
# nearer. The list reaches past the tree's leaf sizes, because a late pin on
# one BUFx12f can only be brought nearer by a stronger last buffer.
# A pin still off its aim after that is brought nearer by resizing the tree
# buffer that drives its chain's feed net. The tree builder sized those
# buffers before the chains hung on them: in run signoff-lane-11 two history
# banks' chains, each a BUFx12f, loaded a BUFx8 of ten loads, which after
# routing put both banks 16 ps and that buffer's registers 21 ps after the
# mean register. Since the feed buffer clocks registers too, a size is taken
# only if no register below it ends further from the mean than the furthest
# did before. The wires stay; the ECO routes the resized buffers' nets again.

source $::env(FLOW_DIR)/common/net_helpers.tcl

# Buffers of a pin's own chain, the last first
proc trim_chain {iterm {pattern {^clknet_clksram_}}} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [regexp $pattern [$net getName]]} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend chain $inst
        set net [input_net $inst]
    }
    return $chain
}

# Clock port at the root of a clock net through buffers
proc trim_root_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set net [input_net [$driver getInst]]
    }
    return ""
}

proc trim_register_mean {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 811 "no registers of $clock to trim SRAM clocks against"
    }
    return [expr {$total / $count}]
}

# Register clock pins below a net of the tree, through buffers, inverters and clock gates
proc trim_registers_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] == 1 && [get_property $pin is_register_clock]} {
                lappend pins $pin
                continue
            }
            if {[$inst isBlock]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $pins
}

# Furthest late arrival of some register clock pins from a mean
proc trim_spread {pins mean} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $mean))}]
    }
    return $worst
}

# Resizes the buffers of a pin's own chain, the best single change first and
# again while it helps; returns the pin's distance from its aim
proc trim_resize_chain {pin aim chain error window} {
    for {set pass 0} {$pass < 4 && $error > $window} {incr pass} {
        set best {}
        set best_error $error
        foreach buffer $chain {
            set own [[$buffer getMaster] getName]
            foreach cell $::env(ECO_SRAM_CLOCK_BUFFERS) {
                if {$cell eq $own} {
                    continue
                }
                $buffer swapMaster [[ord::get_db] findMaster $cell]
                set trial [expr {abs([get_property $pin arrival_max_rise] - $aim)}]
                if {$trial < $best_error - 0.5} {
                    set best [list $buffer $cell]
                    set best_error $trial
                }
            }
            $buffer swapMaster [[ord::get_db] findMaster $own]
        }
        if {[llength $best] == 0} {
            break
        }
        lassign $best buffer cell
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set error $best_error
    }
    return $error
}

proc trim_sram_clocks {window} {
    set block [ord::get_db_block]
    set means {}
    set trimmed 0
    set checked 0
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set chain [trim_chain $iterm]
        if {[llength $chain] == 0} {
            utl::error FLW 812 "$name/clk is on no chain of its own"
        }
        set clock [trim_root_port [$iterm getNet]]
        if {$clock eq ""} {
            utl::error FLW 813 "$name/clk reaches no clock port"
        }
        if {![dict exists $means $clock]} {
            dict set means $clock [trim_register_mean $clock]
        }
        set aim [dict get $means $clock]
        if {[info exists ::env(SRAM_EARLY_PATTERN)] && [regexp $::env(SRAM_EARLY_PATTERN) $name]} {
            set aim [expr {$aim + $::env(SRAM_EARLY_OFFSET)}]
        }
        set pin [get_pins $name/clk]
        set before [get_property $pin arrival_max_rise]
        incr checked
        set error [expr {abs($before - $aim)}]
        if {$error <= $window} {
            continue
        }
        set error [trim_resize_chain $pin $aim $chain $error $window]
        # The tree buffer that drives the chain's feed net, while it helps and
        # keeps its registers as near the mean as before
        set feed [input_net [lindex $chain end]]
        set driver [expr {$feed eq "NULL" ? "NULL" : [net_driver $feed]}]
        if {$error > $window && $driver ne "NULL" && ![[$driver getInst] isBlock]
            && [regexp {^clknet_} [$feed getName]] && ![regexp {^clknet_clk(sram|block)_} [$feed getName]]} {
            set tree_buffer [$driver getInst]
            set own [[$tree_buffer getMaster] getName]
            set registers [trim_registers_below $feed]
            set mean [trim_register_mean $clock]
            set spread [trim_spread $registers $mean]
            set best {}
            set best_error $error
            foreach cell $::env(ECO_SRAM_CLOCK_BUFFERS) {
                if {$cell eq $own} {
                    continue
                }
                $tree_buffer swapMaster [[ord::get_db] findMaster $cell]
                set mean [trim_register_mean $clock]
                set trial_aim [expr {$aim - [dict get $means $clock] + $mean}]
                set trial [expr {abs([get_property $pin arrival_max_rise] - $trial_aim)}]
                if {$trial < $best_error - 0.5 && [trim_spread $registers $mean] <= $spread} {
                    set best $cell
                    set best_error $trial
                }
            }
            $tree_buffer swapMaster [[ord::get_db] findMaster [expr {[llength $best] ? $best : $own}]]
            if {[llength $best]} {
                utl::info FLW 816 [format "%s/clk: tree buffer %s on %s made %s, %d registers below it" \
                    $name [$tree_buffer getName] [$feed getName] $best [llength $registers]]
                set error $best_error
                dict set means $clock [trim_register_mean $clock]
            }
        }
        set after [get_property $pin arrival_max_rise]
        utl::info FLW 814 [format "%s/clk %.1f ps against %.1f, now %.1f: %s" $name $before $aim $after \
            [join [lmap buffer $chain {format "%s %s" [$buffer getName] [[$buffer getMaster] getName]}] ", "]]
        incr trimmed
    }
    utl::info FLW 815 "SRAM clock pins: $checked checked, $trimmed off by more than $window ps trimmed"
}

# Paired clock pins of hardened blocks trimmed the same way
#
# The tree step aims each block's BLOCK_PAIRED_CLOCKS pin BLOCK_PAIRED_LAG ps
# after the block's SCAN_BLOCK_CLOCK pin, from placement estimates. After
# routing, lane 0's clk_ring pin of run signoff-top-11 stood 4 ps before its
# clk_core pin, and flat timing in shift at FF then failed by 3.2 ps inside
# that lane, on a path from a ring register into a clock gate's enable. Each
# paired pin more than the window off its aim is brought nearer by resizing
# the buffers of its own chain, the best single change first.
proc trim_block_clocks {window} {
    set block [ord::get_db_block]
    set checked 0
    set trimmed 0
    foreach name $::env(SCAN_BLOCKS) {
        set reference [get_pins $name/$::env(SCAN_BLOCK_CLOCK)]
        foreach clock $::env(BLOCK_PAIRED_CLOCKS) {
            set iterm [[$block findInst $name] findITerm $clock]
            set chain [trim_chain $iterm {^clknet_clkblock_}]
            if {[llength $chain] == 0} {
                utl::error FLW 817 "$name/$clock is on no chain of its own"
            }
            set pin [get_pins $name/$clock]
            set aim [expr {[get_property $reference arrival_max_rise] + $::env(BLOCK_PAIRED_LAG)}]
            set before [get_property $pin arrival_max_rise]
            set error [expr {abs($before - $aim)}]
            incr checked
            if {$error <= $window} {
                continue
            }
            set error [trim_resize_chain $pin $aim $chain $error $window]
            utl::info FLW 818 [format "%s/%s %.1f ps against %.1f, now %.1f: %s" $name $clock $before $aim \
                [get_property $pin arrival_max_rise] \
                [join [lmap buffer $chain {format "%s %s" [$buffer getName] [[$buffer getMaster] getName]}] ", "]]
            incr trimmed
        }
    }
    utl::info FLW 819 "paired block clock pins: $checked checked, $trimmed off by more than $window ps trimmed"
}

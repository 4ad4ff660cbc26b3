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
# one BUFx12f can only be brought nearer by a stronger last buffer. The wires stay; the ECO routes the resized buffers' nets again.

source $::env(FLOW_DIR)/common/net_helpers.tcl

# Buffers of a pin's own chain, the last first
proc trim_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [regexp {^clknet_clksram_} [$net getName]]} {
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
        # Best single resize, again while it helps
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
        set after [get_property $pin arrival_max_rise]
        utl::info FLW 814 [format "%s/clk %.1f ps against %.1f, now %.1f: %s" $name $before $aim $after \
            [join [lmap buffer $chain {format "%s %s" [$buffer getName] [[$buffer getMaster] getName]}] ", "]]
        incr trimmed
    }
    utl::info FLW 815 "SRAM clock pins: $checked checked, $trimmed off by more than $window ps trimmed"
}

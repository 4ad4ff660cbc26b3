# Timing ECO on the routed database: repair from extracted wires, then
# place and route only what changed
# The first round works in the functional mode and repairs setup and hold.
# The second reads the shift mode's own constraints and repairs hold only,
# because in shift the two clocks are timed together and the paths between
# them get hold checks that the functional mode leaves out. It then fills.
# A third round, where a level asks for it, mends functional setup on the
# paths that the shift round's hold buffers made too slow, on those paths alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common/net_helpers.tcl
set round $::env(ECO_ROUND)
if {$round eq "func"} {
    load_design 5_2_route.odb 5_1_grt.sdc
} elseif {$round eq "setup"} {
    load_design 5_route.odb 5_3_eco.sdc
} else {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/5_3_eco.odb
    set ::clock_tree_built 1
    source $::env(SHIFT_SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_3_eco_$round.rpt

# Extracted wires, read back for each corner
proc eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}
define_process_corner -ext_model_index 0 X
eco_extract 5_3_eco_${round}_before

report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report

# Pins of every net and place of every cell, to find what the repair touches
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set nets_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
if {$round eq "setup"} {
    remove_fillers
}
global_route -start_incremental

# SRAM clock pins against the extracted tree, before any repair reads them
if {$round eq "func" && [info exists ::env(ECO_SRAM_CLOCK_WINDOW)]} {
    source $::env(FLOW_DIR)/common/sram_clock_trim.tcl
    trim_sram_clocks $::env(ECO_SRAM_CLOCK_WINDOW)
}
if {$round eq "func" && [info exists ::env(ECO_BLOCK_CLOCK_WINDOW)]} {
    source $::env(FLOW_DIR)/common/sram_clock_trim.tcl
    trim_block_clocks $::env(ECO_BLOCK_CLOCK_WINDOW)
}

# Sign-off's delay calculation read 0.44 ns of slew on a 110 um reset branch
# driven by an INVx1, where the router's own estimate read 70 ps. Buffers and
# inverters of size 2 or less that drive a net longer than ECO_LONG_NET um are
# therefore made size 4 before the repair.
proc long_net_drivers {length} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver NULL
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [llength $xs] < 2} {
            continue
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[ord::dbu_to_microns $span] > $length \
                && [regexp {^(INV|BUF)x(p\d+|[12])_(ASAP7_75t_\w+)$} [[$driver getMaster] getName]]} {
            lappend found $driver
        }
    }
    return $found
}
# A level may leave setup to the stages before routing and repair only hold
# here, where every repaired net must be routed again.
set setup_repair [expr {![info exists ::env(ECO_SETUP_REPAIR)] || $::env(ECO_SETUP_REPAIR)}]
if {$round eq "func" && $setup_repair} {
    foreach driver [long_net_drivers $::env(ECO_LONG_NET)] {
        regexp {^(INV|BUF)x(?:p\d+|[12])_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> kind suffix
        $driver swapMaster [[ord::get_db] findMaster ${kind}x4_$suffix]
        utl::info FLW 602 "[$driver getName] made ${kind}x4 for its long net"
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}

# A level that leaves setup to the stages before routing still mends the
# paths that routing left short, with every cell and net off those paths held.
# On the top the pre-route hold repair had padded lane-to-staging paths with
# chains of up to 13 hold buffers that routed wires then made 30 ps too slow,
# while the same paths kept 100 ps of hold slack. In the third round the hold
# buffers stay as they are.
proc hold_all_but {free_nets free_insts} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $free_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isDoNotTouch] && ![dict exists $free_insts [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    return $held
}
if {$round in {func setup} && !$setup_repair && [info exists ::env(ECO_PATH_SETUP_REPAIR)] \
        && $::env(ECO_PATH_SETUP_REPAIR)} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_SETUP_MARGIN)]
    set free_nets {}
    set free_insts {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set db_pin [sta::sta_to_db_pin $pin]
            if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            if {$round eq "setup" && [string match hold* [[$db_pin getInst] getName]]} {
                continue
            }
            dict set free_nets [[$db_pin getNet] getName] 1
            if {![[[$db_pin getInst] getMaster] isBlock]} {
                dict set free_insts [[$db_pin getInst] getName] 1
            }
        }
    }
    utl::info FLW 604 "setup repair on [llength $ends] endpoints: [dict size $free_nets] nets, [dict size $free_insts] cells"
    if {[llength $ends] > 0} {
        set held [hold_all_but $free_nets $free_insts]
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
        foreach object $held {
            $object setDoNotTouch 0
        }
    }
}

# A level that repairs hold alone here still repairs slew, in two steps.
# First the driver of each net past the slew limit less ECO_SLEW_MARGIN, and
# each x1 or x2 buffer or inverter on a net longer than ECO_LONG_NET um, is
# made larger one size at a time. A size is kept only where setup through the
# driver and through the nets that feed it stays where it was, or at least at
# ECO_SETUP_MARGIN. Sizing every long net's x1 driver at once cleared the
# slew but cost 7.7 ps of setup at sign-off (run signoff-top-2). The long
# nets are taken by length because the router's delay calculation reads far
# less slew on them than sign-off does.
proc pin_of {iterm} {
    return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [pin_of $iterm]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}
proc pin_slack {pin} {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        return 1e30
    }
    return $slack
}
proc feed_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver $iterm
        if {[$iterm isInputSignal]} {
            set driver [net_driver $net]
        }
        if {$driver ne "NULL" && [set pin [pin_of $driver]] ne ""} {
            set worst [expr {min($worst, [pin_slack $pin])}]
        }
    }
    return $worst
}
# Drive strengths as numbers: x2 is 2, xp33 is 0.33
proc drive_size {text} {
    return [expr {[string index $text 0] eq "p" ? "0.[string range $text 1 end]" : $text}]
}
proc larger_masters {master} {
    set pattern {^([A-Z0-9]+)x(p?\d+)(f?)_(ASAP7_75t_\w+)$}
    if {![regexp $pattern [$master getName] -> base size flag suffix]} {
        return {}
    }
    set size [drive_size $size]
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {![regexp $pattern $name -> other_base other_size other_flag other_suffix] \
                    || $other_base ne $base || $other_suffix ne $suffix || [drive_size $other_size] <= $size} {
                continue
            }
            set usable 1
            foreach banned $::env(DONT_USE_CELLS) {
                if {[string match $banned $name]} {
                    set usable 0
                }
            }
            if {$usable} {
                lappend found [list [drive_size $other_size] $other]
            }
        }
    }
    return [lmap pair [lsort -real -index 0 $found] {lindex $pair 1}]
}
proc size_for_slew {net threshold least} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$net isDoNotTouch]} {
        return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        return 0
    }
    set original [$inst getMaster]
    set floor [expr {min([feed_slack $inst], $::env(ECO_SETUP_MARGIN))}]
    foreach master [larger_masters $original] {
        set previous [$inst getMaster]
        $inst swapMaster $master
        if {[feed_slack $inst] < $floor} {
            $inst swapMaster $previous
            break
        }
        regexp {x(\d+)} [$master getName] -> size
        if {$size >= $least && [worst_slew $net] <= $threshold} {
            utl::info FLW 605 "[$inst getName] made [$master getName] for slew on [$net getName]"
            return 1
        }
    }
    $inst swapMaster $original
    return 0
}

# Then buffers go on the nets that are still past the limit, and on the nets
# that the hardened blocks drive, whose drivers cannot be sized. Only nets
# whose setup slack can pay for a buffer (ECO_SLEW_SLACK ps) are taken: the
# same repair on the lanes' core outputs cost 80 ps of setup, and on the
# SRAMs' outputs 45 ps. Every other net is held, so that the rest of the
# routing stays as it is.
# The slew repair runs in the functional round, and in the rounds named in
# ECO_SLEW_ROUNDS as well: routing laid one repair buffer's 77 um net round
# the middle page buffers in 236 um, and its load read 354 ps, which only a
# later round reads from the routed wires (run top-route-10).
set slew_rounds func
set detoured {}
if {[info exists ::env(ECO_SLEW_ROUNDS)]} {
    set slew_rounds $::env(ECO_SLEW_ROUNDS)
}
proc slew_candidate {net threshold} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [set pin [pin_of $driver]] eq ""} {
        return 0
    }
    if {[pin_slack $pin] <= $::env(ECO_SLEW_SLACK)} {
        return 0
    }
    if {[regexp $::env(ECO_SLEW_BLOCKS) [[[$driver getInst] getMaster] getName]]} {
        return 1
    }
    return [expr {[worst_slew $net] > $threshold}]
}
# A net that a port under case analysis drives gets no slew in this timer,
# while sign-off reads it: scan_mode's branch on an INVxp33 read 584 ps there
# and 0 here (run signoff-top-8). The ports named in ECO_SLEW_FREE_PORTS are
# released while slews are read and repaired, and held again after.
proc release_constants {ports} {
    set released {}
    foreach port [get_ports -quiet $ports] {
        with_output_to_variable text { report_constant $port }
        if {[regexp {case=([01])} $text -> value]} {
            unset_case_analysis $port
            lappend released $port $value
        }
    }
    return $released
}
if {$round in $slew_rounds && !$setup_repair && [info exists ::env(ECO_BLOCK_SLEW_REPAIR)] \
        && $::env(ECO_BLOCK_SLEW_REPAIR)} {
    set released {}
    if {[info exists ::env(ECO_SLEW_FREE_PORTS)]} {
        set released [release_constants $::env(ECO_SLEW_FREE_PORTS)]
        utl::info FLW 611 "slews read with [expr {[llength $released] / 2}] constant ports released"
    }
    set threshold [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
    # Loads are read only where the driver's own slew is past half the limit,
    # or where the routed wire is longer than ECO_LONG_NET um: a BUFx12f read
    # 37 ps at its pin and 381 ps at the end of its 236 um wire.
    set over {}
    set read_slews {}
    set long_wire [ord::microns_to_dbu $::env(ECO_LONG_NET)]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [set pin [pin_of $driver]] eq ""} {
            continue
        }
        set wire [$net getWire]
        if {[get_property $pin slew_max] < $threshold / 2
                && ($wire eq "NULL" || [$wire getLength] < $long_wire)} {
            continue
        }
        set slew [worst_slew $net]
        lappend read_slews [list $slew [$net getName]]
        if {$slew > $threshold} {
            lappend over $net
        }
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $read_slews] 0 4] {
        utl::info FLW 608 [format "slew %.1f ps on %s" {*}$entry]
    }
    set sized 0
    foreach net $over {
        incr sized [size_for_slew $net $threshold 0]
    }
    set long {}
    foreach driver [long_net_drivers $::env(ECO_LONG_NET)] {
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $over} {
                lappend long [$iterm getNet]
            }
        }
    }
    foreach net $long {
        incr sized [size_for_slew $net $threshold 4]
    }
    utl::info FLW 606 "[llength $over] nets over [format %.0f $threshold] ps of slew and [llength $long] long nets with weak drivers, $sized sized"

    # A net over the limit whose routed wire is more than twice the half
    # perimeter of its pins took a detour, and is routed again at the end of
    # the round: a repair buffer's net of 77 um between two SRAMs was routed
    # in 236 um round the middle page buffers.
    foreach net $over {
        set wire [$net getWire]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        if {$wire eq "NULL" || [llength $xs] < 2} {
            continue
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[$wire getLength] > 2 * max($span, 1)} {
            lappend detoured [$net getName]
            utl::info FLW 609 [format "%s: %.1f um routed over pins %.1f um apart, routed again" \
                [$net getName] [ord::dbu_to_microns [$wire getLength]] [ord::dbu_to_microns $span]]
        }
    }

    set held {}
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        if {[slew_candidate $net $threshold]} {
            set driver [net_driver $net]
            lappend drivers $driver [pin_slack [pin_of $driver]]
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    utl::info FLW 603 "slew repair on [expr {[llength $drivers] / 2}] nets, [llength $held] held"
    set existing {}
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] 1
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
    foreach net $held {
        $net setDoNotTouch 0
    }

    # Buffers are taken out again where they cost a driver's paths their
    # setup, down from where it was or below ECO_SETUP_MARGIN. On lane 2's
    # res_desc[19] the repair had strung ten buffers and cost 300 ps.
    set undo {}
    foreach {driver slack} $drivers {
        if {[pin_slack [pin_of $driver]] >= min($slack, $::env(ECO_SETUP_MARGIN))} {
            continue
        }
        set queue [list [$driver getNet]]
        while {[llength $queue] > 0} {
            set net [lindex $queue end]
            set queue [lrange $queue 0 end-1]
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [dict exists $existing [$inst getName]] \
                        || ![regexp {^BUF} [[$inst getMaster] getName]] || [$inst getName] in $undo} {
                    continue
                }
                lappend undo [$inst getName]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $undo] > 0} {
        utl::info FLW 607 "[llength $undo] slew buffers taken out again for setup"
        remove_buffers {*}$undo
    }
    foreach {port value} $released {
        set_case_analysis $value $port
    }
}
if {$round ne "setup"} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# Paths from some input ports read up to 10 ps less hold at sign-off than here
# (scan_in[4] to scan_lockup_25 at -4.2 ps against the repair's 5 ps), so a
# level may repair the paths from the ports ECO_PORT_HOLD_PORTS again to
# ECO_PORT_HOLD_MARGIN, with every cell and net off those paths held.
if {$round ne "setup" && [info exists ::env(ECO_PORT_HOLD_MARGIN)]} {
    set ends [find_timing_paths -path_delay min -from [get_ports $::env(ECO_PORT_HOLD_PORTS)] -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $::env(ECO_PORT_HOLD_MARGIN)]
    set free_nets {}
    set free_insts {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set db_pin [sta::sta_to_db_pin $pin]
            if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            dict set free_nets [[$db_pin getNet] getName] 1
            if {![[[$db_pin getInst] getMaster] isBlock]} {
                dict set free_insts [[$db_pin getInst] getName] 1
            }
        }
    }
    utl::info FLW 610 "port hold repair on [llength $ends] endpoints: [dict size $free_nets] nets"
    if {[llength $ends] > 0} {
        set held [hold_all_but $free_nets $free_insts]
        repair_timing -hold -hold_margin $::env(ECO_PORT_HOLD_MARGIN) -verbose
        foreach object $held {
            $object setDoNotTouch 0
        }
    }
}

# Every signal port keeps a buffer of its own through the repairs
source $::env(FLOW_DIR)/common/port_buffers.tcl
mend_port_buffers $::env(PORT_BUFFER_CELL) $::env(PORT_BUFFER_CONSTANTS)

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
        continue
    }
    if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of nets whose pins changed or moved are routed again
set touched {}
foreach name $detoured {
    dict set touched $name 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
            [list [[$inst getMaster] getName] [$inst getLocation]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 601 "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill after the shift round and again after the third, supplies and the
# repaired timing
if {$round in {shift setup}} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
eco_extract 5_3_eco_${round}_after
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
if {$round eq "func"} {
    write_db $::env(RESULTS_DIR)/5_3_eco.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_3_eco.sdc
} else {
    write_db $::env(RESULTS_DIR)/5_route.odb
    file copy -force $::env(RESULTS_DIR)/5_3_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
}

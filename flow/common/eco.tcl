# Timing ECO on the routed database: repair from extracted wires, then
# place and route only what changed
# The first round works in the functional mode and repairs setup and hold.
# The second reads the shift mode's own constraints and repairs hold only,
# because in shift the two clocks are timed together and the paths between
# them get hold checks that the functional mode leaves out. It then fills.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
if {$round eq "func"} {
    load_design 5_2_route.odb 5_1_grt.sdc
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
global_route -start_incremental
# Sign-off's delay calculation read 0.44 ns of slew on a 110 um reset branch
# driven by an INVx1, where the router's own estimate read 70 ps. Buffers and
# inverters of size 1 or 2 that drive a net longer than ECO_LONG_NET um are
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
                && [regexp {^(INV|BUF)x[12]_(ASAP7_75t_\w+)$} [[$driver getMaster] getName]]} {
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
        regexp {^(INV|BUF)x[12]_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> kind suffix
        $driver swapMaster [[ord::get_db] findMaster ${kind}x4_$suffix]
        utl::info FLW 602 "[$driver getName] made ${kind}x4 for its long net"
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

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

# Fill after the last round, supplies and the repaired timing
if {$round eq "shift"} {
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

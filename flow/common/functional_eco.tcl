# Functional ECO on a routed, signed-off database
# The edits come from flow/common/eco_cones.py: new cells and nets, and the
# register pins that move to them. Every cell of the start stays where it is
# and keeps its master. The new cells are legalized with all others locked,
# fill cells give way only where a new cell lands, and only nets whose pins
# changed, or whose wires lie over a new cell's pins, are routed again: in a
# session of their own, with every other net's wires held as fixed shapes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common/net_helpers.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set report_file $::env(REPORTS_DIR)/5_4_functional_eco.rpt
set report [open $report_file w]

# Start state
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getPlacementStatus]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Edits
proc find_net {kind name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 701 "ECO net $name is not in the database"
    }
    return $net
}
proc eco_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 702 "no master $master_name for $name"
    }
    odb::dbInst_create [ord::get_db_block] $master $name
}
proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}
proc eco_connect {cell pin kind name} {
    set inst [[ord::get_db_block] findInst $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 703 "no pin $pin on $cell"
    }
    $iterm connect [find_net $kind $name]
}
set rewired {}
proc eco_rewire {cell pin old_name kind name} {
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} {
        utl::error FLW 704 "register $cell is not in the database"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne $old_name} {
        utl::error FLW 705 "$cell/$pin is not on $old_name"
    }
    $iterm disconnect
    $iterm connect [find_net $kind $name]
    lappend ::rewired $old
}
source $::env(ECO_EDITS)

# Dead logic
# Cells whose outputs no longer drive anything are removed, from the old
# inputs of the rewired pins backwards.
proc is_dead {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}
set removed {}
set queue $rewired
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net getSigType] ne "SIGNAL" || ![is_dead $net]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
        continue
    }
    set outputs_dead 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![is_dead [$iterm getNet]]} {
            set outputs_dead 0
        }
    }
    if {!$outputs_dead} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
        lappend queue $input
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# New cells start at the middle of their drivers and loads, pass by pass. The
# loads weigh twice as much as all drivers together, so that a weak new gate
# drives a short wire and its strong drivers the long ones.
# from the cells already placed. A last pass counts the new cells' first
# places too, which draws each chain of new cells together.
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        continue
    }
    lappend added $inst
}
proc pin_centre {inst} {
    set xs {}
    set ys {}
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            incr inputs
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
                continue
            }
            if {$other_inst ne $inst && [$other_inst isPlaced]} {
                lassign [$other_inst getLocation] x y
                set weight [expr {[$iterm isOutputSignal] ? 2 * max($inputs, 1) : 1}]
                for {set copy 0} {$copy < $weight} {incr copy} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
set pass 0
while {1} {
    incr pass
    set places {}
    set unplaced 0
    foreach inst $added {
        set centre [pin_centre $inst]
        if {$centre eq ""} {
            incr unplaced
            continue
        }
        lappend places $inst $centre
    }
    foreach {inst centre} $places {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    if {$unplaced == 0 && $pass >= 2} {
        break
    }
    if {$pass > 20} {
        utl::error FLW 706 "$unplaced new cells connect to no placed cell"
    }
}

# A new cell that drives a register stands at the register, so that the old
# logic in front of it keeps its short wire. A buffer, and an inverter that
# drives four loads or more, stands at its driver, so that the driver's wire
# stays short and the new cell's strength goes into the wire to the loads.
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {$load_inst ne $inst && [[$load_inst getMaster] isSequential]} {
                $inst setLocation {*}[$load_inst getLocation]
            }
        }
    }
}
foreach inst $added {
    set inputs {}
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        } elseif {[$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1}]
        }
    }
    if {[llength $inputs] != 1 || ($loads < 4 && ![string match BUF* [[$inst getMaster] getName]])} {
        continue
    }
    set driver [net_driver [lindex $inputs 0]]
    if {$driver ne "NULL" && [[$driver getInst] isPlaced]} {
        $inst setLocation {*}[[$driver getInst] getLocation]
    }
}

# Legalization of the new cells alone
# Fill cells are taken out and put back where no new cell landed.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# Each new cell then moves to the free place nearby over which the fewest
# other nets have wires on M1 and M2, so that its pins can be reached without
# routing those nets again (flow/common/eco_sites.py).
proc changed_nets {before} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
            lappend names $name
        }
    }
    return [lsort $names]
}
set scratch $::env(RESULTS_DIR)/5_4_scratch
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set file [open $scratch.nets w]
puts $file [join [changed_nets $nets_before] "\n"]
close $file
set file [open $scratch.new w]
foreach inst $added {
    puts $file [$inst getName]
}
close $file
write_def $scratch.placed.def
exec $python $::env(FLOW_DIR)/common/eco_sites.py --def-in $scratch.placed.def \
    --lefs $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) --tech-lef $::env(TECH_LEF) --cells $scratch.new \
    --touched $scratch.nets --out $scratch.sites >@ stdout 2>@ stderr
set file [open $scratch.sites]
foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
}
close $file
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set boxes {}
foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fillers_removed {}
set refill {}
foreach filler $fillers {
    lassign $filler name master_name location orient status
    set master [$db findMaster $master_name]
    lassign $location x y
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set covered {}
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x < $bx2 && $bx1 < $x2 && $y < $by2 && $by1 < $y2} {
            lappend covered [list [expr {max($x, $bx1)}] [expr {min($x2, $bx2)}]]
        }
    }
    if {[llength $covered] == 0} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        continue
    }
    lappend fillers_removed "$name $master_name"
    # The parts of its footprint that no new cell covers
    set start $x
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span from to
        if {$from > $start} {
            lappend refill [list $start $from $y $orient $master_name]
        }
        set start [expr {max($start, $to)}]
    }
    if {$start < $x2} {
        lappend refill [list $start $x2 $y $orient $master_name]
    }
}

# Freed space is filled again with the widest fill cells of the removed
# cell's flavour that fit, instead of the placer's fill step, which split
# each gap by its neighbours into three or four cells.
set fill_widths {}
foreach name $::env(FILL_CELLS) {
    set master [$db findMaster $name]
    regexp {_(ASAP7_75t_\w+)$} $name -> flavour
    dict lappend fill_widths $flavour [list [$master getWidth] $master]
}
set fill_count 0
foreach segment $refill {
    lassign $segment from to y orient master_name
    regexp {_(ASAP7_75t_\w+)$} $master_name -> flavour
    set choices [lsort -integer -decreasing -index 0 [dict get $fill_widths $flavour]]
    while {$from < $to} {
        set placed 0
        foreach choice $choices {
            lassign $choice width master
            if {$from + $width <= $to} {
                set inst [odb::dbInst_create $block $master "$::env(ECO_FILL_PREFIX)$fill_count"]
                incr fill_count
                $inst setOrient $orient
                $inst setLocation $from $y
                $inst setPlacementStatus PLACED
                set from [expr {$from + $width}]
                set placed 1
                break
            }
        }
        if {!$placed} {
            utl::error FLW 707 "a gap of [expr {$to - $from}] at ($from, $y) fits no fill cell"
        }
    }
}
global_connect
check_placement

# Cells that moved, were resized or were removed, against the start
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        continue
    }
    lassign [dict get $cells_before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {$location ne [$inst getLocation]} {
        lappend moved $name
    }
}

# Routing
# Nets whose pins changed lose their wires and are routed again.
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    set unchanged [expr {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]}]
    if {$unchanged || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set touched $name 1
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 710 "functional ECO: [llength $added] cells added, [llength $removed] removed,\
 [llength $fillers_removed] fill cells removed, [dict size $touched] nets to route"

# The changed nets are routed in a session of their own, in which every other
# net's wires are fixed shapes, and their wires are spliced into this
# session's DEF. Routed here, the router also routed again about 1,360
# neighbours of the new wires (run eco1-top-03). Nets whose wires lie over a
# new cell on M1 or M2 are routed again too, and so is a held net that the
# routing leaves in a violation, in a further round.
set file [open $scratch.cells w]
foreach inst $added {
    set box [$inst getBBox]
    puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
proc free_nets {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        dict set ::touched $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
proc write_lines {path names} {
    set file [open $path w]
    puts $file [join [lsort $names] "\n"]
    close $file
}
set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 3}]
for {set round 1} {1} {incr round} {
    write_lines $scratch.nets [dict keys $touched]
    write_def $scratch.def
    exec $python $::env(FLOW_DIR)/common/hold_wires.py hold --def-in $scratch.def --touched $scratch.nets \
        --cells $scratch.cells --tech-lef $::env(TECH_LEF) --released $scratch.released \
        --widened $scratch.widened --def-out $scratch.held.def >@ stdout 2>@ stderr
    set file [open $scratch.released]
    free_nets [split [string trim [read $file]] "\n"]
    close $file
    write_lines $scratch.nets [dict keys $touched]
    write_def $scratch.def
    exec env ECO_SCRATCH_DEF=$scratch.held.def ECO_SCRATCH_ROUTED=$scratch.routed.def \
        $::env(OPENROAD_EXE) -exit -no_init $::env(FLOW_DIR)/common/functional_eco_route.tcl \
        > $::env(LOG_DIR)/5_4_functional_eco_route_$round.log 2>@ stderr
    set drc $::env(REPORTS_DIR)/5_4_functional_eco_drc.rpt
    # Violations among held shapes alone, from the widening of the held
    # clock wires, are counted but left; those of routed nets free the held
    # nets in them (flow/common/hold_wires.py violations).
    set verdict [exec $python $::env(FLOW_DIR)/common/hold_wires.py violations --report $drc \
        --touched $scratch.nets --widened $scratch.widened --free $scratch.free 2>@ stderr]
    puts $verdict
    if {![regexp {left (\d+)$} $verdict -> left]} {
        utl::error FLW 715 "no count of the violations left in: $verdict"
    }
    if {$left == 0} {
        break
    }
    set file [open $scratch.free]
    set held [split [string trim [read $file]] "\n"]
    close $file
    if {$round == $rounds || [llength $held] == 0} {
        utl::error FLW 713 "the changed nets did not route clean in $round rounds: see $drc"
    }
    utl::info FLW 714 "round $round left violations with [llength $held] held nets, which are routed again: $held"
    free_nets $held
}
exec $python $::env(FLOW_DIR)/common/hold_wires.py splice --routed $scratch.routed.def \
    --touched $scratch.nets --def-in $scratch.def --def-out $scratch.final.def >@ stdout 2>@ stderr

# Report
puts $report "cells_added [llength $added]"
foreach inst $added {
    puts $report "  added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $report "cells_removed [llength $removed]"
foreach entry $removed {
    puts $report "  removed $entry"
}
puts $report "fill_removed [llength $fillers_removed]"
foreach entry $fillers_removed {
    puts $report "  fill_removed $entry"
}
puts $report "fill_added $fill_count"
puts $report "cells_moved [llength $moved] $moved"
puts $report "cells_resized [llength $resized] $resized"
puts $report "nets_rerouted [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $report "  rerouted $name"
}
close $report

# The database of the ECO is read from the spliced DEF, in a session of its own
exec env ECO_DEF=$scratch.final.def ECO_ODB=$::env(RESULTS_DIR)/5_route.odb \
    $::env(OPENROAD_EXE) -exit -no_init $::env(FLOW_DIR)/common/functional_eco_load.tcl \
    > $::env(LOG_DIR)/5_4_functional_eco_load.log 2>@ stderr
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/5_route.sdc

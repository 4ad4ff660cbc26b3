# After global placement: the gates of a one-cycle loop to its SRAM's pin edge
# The decoder follows the source-word pins, so the placer left the decode
# loop's gates behind the decode table, 15 to 28 um from its pins. Every gate
# on a path from the table's read data back to its address is moved in front
# of the pin edge, where the pins that the loop uses sit. Detailed placement
# then finds their sites.
source $::env(FLOW_DIR)/common/macros.tcl
set block [ord::get_db_block]
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    set name [get_full_name $cell]
    if {![regexp $::env(EDGE_LOOP_MACROS) "[get_property $cell ref_name] $name"]} {
        continue
    }
    lassign [sram_loop_pins $cell] read_data address

    # Gates both downstream of the read data and upstream of the address
    set downstream {}
    foreach loop_cell [get_fanout -from $read_data -only_cells -flat] {
        dict set downstream [get_full_name $loop_cell] 1
    }
    set gates {}
    foreach loop_cell [get_fanin -to $address -only_cells -flat] {
        set loop_name [get_full_name $loop_cell]
        set inst [$block findInst $loop_name]
        if {![dict exists $downstream $loop_name] || $inst eq "NULL"} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            continue
        }
        lappend gates $inst
    }
    if {[llength $gates] == 0} {
        utl::error FLW 711 "$name: no gate between its read data and its address"
    }

    # Just outside the pin edge, at the middle of the pins that the loop uses
    set macro [$block findInst $name]
    set box [$macro getBBox]
    set reach [ord::microns_to_dbu [expr {$::env(MACRO_KEEPOUT_X) + 2}]]
    set x [expr {[$macro getOrient] eq "MY" ? [$box xMax] + $reach : [$box xMin] - $reach}]
    set ys {}
    foreach pin [concat $read_data $address] {
        set iterm [$macro findITerm [get_property $pin lib_pin_name]]
        lappend ys [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    }
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    foreach inst $gates {
        $inst setLocation $x $y
    }
    utl::info FLW 712 "$name: [llength $gates] loop gates moved to\
        ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

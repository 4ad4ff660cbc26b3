# After global placement: reset synchronizers to their reset pins
# The lane keeps only 300 ps of the core reset's budget, so the synchronizer
# flops and the port buffer in front of them stand just inside the pin. The
# placer would otherwise pull them towards the reset tree in the middle of the
# lane. Detailed placement then finds their sites.
source $::env(FLOW_DIR)/common/release_reserve.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 0.27]

foreach port $::env(RESET_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 701 "no port $port"
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {max([$core xMin] + $row_height, min($pin_x, [$core xMax] - $row_height))}]
    set y [expr {max([$core yMin] + $row_height, min($pin_y, [$core yMax] - $row_height))}]

    # Buffers from the pin up to the first registers, then those registers
    set moved {}
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                lappend moved $inst
            } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                lappend moved $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }

    # The buffers stay as they are, because repair would otherwise remove a
    # port buffer that now stands beside its flops, and every port needs one.
    set registers 0
    foreach inst $moved {
        $inst setLocation $x $y
        if {[[$inst getMaster] isSequential]} {
            incr registers
        } else {
            $inst setDoNotTouch 1
        }
    }
    if {$registers == 0} {
        utl::error FLW 702 "$port reaches no register through buffers"
    }
    utl::info FLW 703 "$port: $registers synchronizer flops and\
        [expr {[llength $moved] - $registers}] buffers moved to\
        ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

# Port buffers: any lost in timing-driven placement put back, and the ring
# and scan outputs' buffers beside their east pins
source $::env(FLOW_DIR)/common/port_buffers.tcl
mend_port_buffers $::env(PORT_BUFFER_CELL) $::env(PORT_BUFFER_CONSTANTS)
buffers_at_pins $::env(PORT_BUFFERS_AT_PINS) $::env(PORT_BUFFER_AT_PIN_CELL)

# Loop gates to their SRAM pin edges
source $::env(FLOW_DIR)/lane/place_loops.tcl

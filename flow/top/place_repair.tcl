# Setup repair after detailed placement, then the placement hand-off
# The top's paths are mostly long wires between the stagings, the packer and
# the fabric side, so they are buffered and sized here rather than left for
# the clock-tree stage, and the placed timing shows what is left.
# Port buffers stay
# Later repairs took out the buffer behind m_axi_awready, whose net then met
# logic straight from the port. Every buffer on a port net is kept as it is.
# Timing-driven global placement had already taken out the one behind
# m_axi_arready (run signoff-top-3): such buffers are put back first.
source $::env(FLOW_DIR)/common/port_buffers.tcl
mend_port_buffers $::env(PORT_BUFFER_CELL) $::env(PORT_BUFFER_CONSTANTS)
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
utl::info FLW 520 "$kept port buffers kept"

estimate_parasitics -placement

# Long wires
# Nets longer than MAX_WIRE_LENGTH are buffered before the clock tree. The
# placement estimate reads far less slew on such nets than extraction does:
# an INVx1 driving eight loads over 131 um read 357 ps at sign-off. The lanes'
# ring and scan outputs are left out, because no row stands in the channels
# between the lanes and a buffer cut into them is legalized beside the next
# macro, off the net's way.
set lane_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^u_lane\d+$} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(ring|scan)_out} [[$iterm getMTerm] getName]] \
                && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
            [$iterm getNet] setDoNotTouch 1
            lappend lane_outputs [$iterm getNet]
        }
    }
}
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN)
foreach net $lane_outputs {
    $net setDoNotTouch 0
}

repair_timing -setup -skip_pin_swap -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/common/place_report.tcl

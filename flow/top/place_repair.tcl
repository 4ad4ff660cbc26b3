# Setup repair after detailed placement, then the placement hand-off
# The top's paths are mostly long wires between the stagings, the packer and
# the fabric side, so they are buffered and sized here rather than left for
# the clock-tree stage, and the placed timing shows what is left.
# Port buffers stay
# Later repairs took out the buffer behind m_axi_awready, whose net then met
# logic straight from the port. Every buffer on a port net is kept as it is.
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
repair_timing -setup -skip_pin_swap -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/common/place_report.tcl

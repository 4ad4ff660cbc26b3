# Clock tree preparation: SRAM clock pins off the tree, clock wires on M5
# The tree builder would give the SRAMs a macro tree of their own, balanced
# apart from the registers and far earlier than them. Their clock pins are cut
# here and joined to the register tree once it stands (cts_finish.tcl).

# The platform's clock wire value is a 51 ohm/um average; the tree is routed on M5.
set_wire_rc -clock -layer M5

global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    # A hardened block has no pin named clk. It stays on the tree, which
    # balances it by the insertion delay of its own view.
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 501 "[$inst getName] has no clock"
    }
    lappend sram_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
}
utl::info FLW 502 "[llength $sram_clock_pins] SRAM clock pins taken off the tree"

# Paired clock pins of hardened blocks
# The tree builder would balance the top's own clk_ring registers against the
# lanes' pins and their views' insertion, and they ended 467 ps after the
# port. The lanes' clk_ring pins are hung after the tree (cts_finish.tcl).
if {[info exists ::env(BLOCK_PAIRED_CLOCKS)]} {
    foreach name $::env(SCAN_BLOCKS) {
        foreach clock $::env(BLOCK_PAIRED_CLOCKS) {
            [[[ord::get_db_block] findInst $name] findITerm $clock] disconnect
        }
    }
    utl::info FLW 503 "$::env(BLOCK_PAIRED_CLOCKS) pins of $::env(SCAN_BLOCKS) taken off the tree"
}

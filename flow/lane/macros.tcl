# Lane macro placement: four columns in two facing pairs, tables on the south edge
source $::env(FLOW_DIR)/common/macros.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set west_channel $::env(LANE_WEST_CHANNEL)
set east_channel $::env(LANE_EAST_CHANNEL)

# West pair: per half, the head bank over the link banks of walkers 0 to 3
set column_width [ord::dbu_to_microns [[[macro_matching fakeram_256x64 {head0}] getMaster] getWidth]]
set half0_x $core_left
set half1_x [expr {$core_left + $column_width + $west_channel}]
foreach half {0 1} x [list $half0_x $half1_x] side {east west} {
    set stack [list [macro_matching fakeram_256x64 "head$half"]]
    foreach walker {0 1 2 3} {
        lappend stack [macro_matching fakeram_256x64 "link_h${half}_w${walker}"]
    }
    place_column $stack $x $core_top $side
}

# East pair: per half, history banks 0 to 3
set history_width [ord::dbu_to_microns [[[macro_matching fakeram7_128x64 {history_h0_b0}] getMaster] getWidth]]
set half1_east_x [expr {$core_right - $history_width}]
set half0_east_x [expr {$half1_east_x - $east_channel - $history_width}]
foreach half {0 1} x [list $half0_east_x $half1_east_x] side {east west} {
    set stack {}
    foreach bank {0 1 2 3} {
        lappend stack [macro_matching fakeram7_128x64 "history_h${half}_b${bank}"]
    }
    place_column $stack $x $core_top $side $::env(HISTORY_STACK_GAP)
}

# South tables: encode under history half 1, decode and histogram stacked under
# half 0. All three face the east channel, so that code selection sits between
# the histogram and the codes. The narrow tables stand at the west side of their
# column: their backs then meet the west pair, and the strip they leave free
# widens the channel rows in front of them.
set encode [macro_matching fakeram_256x128 {.}]
place_column_up [list $encode] $half1_east_x $core_bottom west
set decode [macro_matching fakeram7_256x32 {decod}]
set histogram [macro_matching fakeram7_256x32 {hist}]
place_column_up [list $decode $histogram] $half0_east_x $core_bottom east

# Room for hold buffers on every SRAM input
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        reserve_pin_edge $inst $::env(MACRO_PIN_RESERVE) $::env(MACRO_PIN_RESERVE_DENSITY)
    }
}

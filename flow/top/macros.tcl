# Top macro placement: lanes in a row along the north, staging under each lane,
# page buffers in the middle of the south strip
source $::env(FLOW_DIR)/common/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set keepout_y $::env(MACRO_KEEPOUT_Y)

# Lanes, west to east, pins as designed (ring and scan in on the west)
set lanes {}
foreach index {0 1 2 3} {
    set lane NULL
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^u_lane${index}$" [$inst getName]]} {
            set lane $inst
        }
    }
    if {$lane eq "NULL"} {
        utl::error FLW 501 "no lane instance u_lane$index"
    }
    lappend lanes $lane
}
set lane_width [ord::dbu_to_microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [ord::dbu_to_microns [[[lindex $lanes 0] getMaster] getHeight]]
set lane_y [expr {$core_top - $lane_height - 0.048}]
set row_width [expr {4 * $lane_width + 3 * $::env(TOP_CHANNEL)}]
set row_left [expr {($core_left + $core_right - $row_width) / 2}]
set lane_x {}
foreach lane $lanes index {0 1 2 3} {
    set x [expr {$row_left + $index * ($lane_width + $::env(TOP_CHANNEL))}]
    set location [snap_to_rows $x $lane_y]
    place_macro -macro_name [$lane getName] -location $location -orientation R0
    lappend lane_x [lindex $location 0]
}
set lane_bottom [lindex [snap_to_rows 0 $lane_y] 1]

# Staging: under the west end of lanes 0 and 1 facing east, under the east end
# of lanes 2 and 3 facing west, so that the middle stays free
set strip_top [expr {$lane_bottom - $keepout_y}]
set staging_width [ord::dbu_to_microns [[[macro_matching fakeram7_256x256 {stag\w*0}] getMaster] getWidth]]
set staging_height [ord::dbu_to_microns [[[macro_matching fakeram7_256x256 {stag\w*0}] getMaster] getHeight]]
foreach index {0 1 2 3} x $lane_x {
    set staging [macro_matching fakeram7_256x256 "stag\\w*$index"]
    if {$index < 2} {
        place_column [list $staging] $x $strip_top east
    } else {
        place_column [list $staging] [expr {$x + $lane_width - $staging_width}] $strip_top west
    }
}

# Page buffers: the middle pair back to back between the stagings of lanes 1
# and 2, and one more against the back of each of those stagings. With the
# narrow lanes the gap between the two middle stagings holds only one pair
# with room for pins on both sides. Each page buffer faces the channel that it
# shares with a staging's pins.
set pages [macros_matching fakeram7_256x256 {page}]
if {[llength $pages] != 4} {
    utl::error FLW 502 "expected four page buffers, found [llength $pages]"
}
set keepout_x $::env(MACRO_KEEPOUT_X)
set west_back [lindex $lane_x 1]
set east_back [expr {[lindex $lane_x 2] + $lane_width}]
set middle [expr {($west_back + $east_back) / 2}]
# The middle pair keeps its two keep-outs between the backs, because the
# obstructions of abutting macros break metal spacing on M1 to M4.
# Placement snaps down to the sites, so the pages east of a back get one site more.
set site 0.054
set page_x [list [expr {$west_back - 2 * $keepout_x - $staging_width}] \
                 [expr {$middle - $keepout_x - $staging_width}] [expr {$middle + $keepout_x + $site}] \
                 [expr {$east_back + 2 * $keepout_x + $site}]]
foreach page $pages x $page_x side {west west east east} {
    place_column [list $page] $x $strip_top $side
}

# Mapping FIFO: on the south edge of the channel between the staging of lane 0
# and the first page buffer, facing east, so that the rows above it stay free
# for the logic of that channel.
set fifo [macro_matching fakeram_256x64 {.}]
set fifo_width [ord::dbu_to_microns [[$fifo getMaster] getWidth]]
set channel_left [expr {[lindex $lane_x 0] + $staging_width}]
set fifo_x [expr {($channel_left + [lindex $page_x 0] - $fifo_width) / 2}]
set core_bottom [ord::dbu_to_microns [$core yMin]]
place_column_up [list $fifo] $fifo_x [expr {$core_bottom + $keepout_y}] east

# Room for hold buffers on the SRAM inputs
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        $inst setPlacementStatus FIRM
        if {[string match fakeram* [$master getName]]} {
            reserve_pin_edge $inst $::env(MACRO_PIN_RESERVE) $::env(MACRO_PIN_RESERVE_DENSITY)
        }
    }
}

# Top macro placement: lanes in a row along the north, staging under each lane,
# page buffers in the middle of the south strip
source $::env(FLOW_DIR)/common/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set keepout_y $::env(MACRO_KEEPOUT_Y)
set channel $::env(TOP_MACRO_CHANNEL)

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

# Page buffers: two back-to-back pairs with a channel between them, centred,
# each facing out to the logic between it and its neighbours
set pages [macros_matching fakeram7_256x256 {page}]
if {[llength $pages] != 4} {
    utl::error FLW 502 "expected four page buffers, found [llength $pages]"
}
set middle [expr {($core_left + $core_right) / 2}]
set group_left [expr {$middle - 2 * $staging_width - $channel / 2}]
foreach page $pages offset [list 0 $staging_width [expr {2 * $staging_width + $channel}] [expr {3 * $staging_width + $channel}]] \
        side {west east west east} {
    place_column [list $page] [expr {$group_left + $offset}] $strip_top $side
}

# Mapping FIFO: between the staging macros of lanes 0 and 1, facing east
set fifo [macro_matching fakeram_256x64 {.}]
set fifo_width [ord::dbu_to_microns [[$fifo getMaster] getWidth]]
set fifo_x [expr {([lindex $lane_x 0] + $staging_width + [lindex $lane_x 1] - $fifo_width) / 2}]
place_column [list $fifo] $fifo_x $strip_top east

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

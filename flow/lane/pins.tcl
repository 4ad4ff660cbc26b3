# Lane pins: data and core clock south, ring and scan in on the west, out on the east
source $::env(FLOW_DIR)/common/macros.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set keepout_x $::env(MACRO_KEEPOUT_X)
set keepout_y $::env(MACRO_KEEPOUT_Y)

# The west pair ends about 210 um below the north edge, and the west pins sit
# under it. The east pins sit between the encode table and history half 1.
set head [macro_matching fakeram_256x64 {head0}]
set link_height [ord::dbu_to_microns [[$head getMaster] getHeight]]
set west_pair_bottom [expr {$core_top - 5 * $link_height}]
place_edge_pins {clk_ring rst_ring_n ring_in_valid ring_in_data* scan_en scan_mode scan_in*} \
    west $::env(PIN_LAYER_HORIZONTAL) [expr {$core_bottom + 2}] [expr {$west_pair_bottom - $keepout_y - 2}]

set history_height [ord::dbu_to_microns [[[macro_matching fakeram7_128x64 {history_h1_b0}] getMaster] getHeight]]
set encode_height [ord::dbu_to_microns [[[macro_matching fakeram_256x128 {.}] getMaster] getHeight]]
# At the top each of these nets runs down the channel between two lanes to
# the next lane's west pins near its south edge, and the channel has no rows
# for a buffer. The pins keep to the lowest 20 um above the encode table, so
# that the longest of those nets stays under the top's 120 um wire limit.
set east_from [expr {$core_bottom + $encode_height + $keepout_y + 2}]
set east_to [expr {$core_top - 4 * $history_height - $keepout_y - 2}]
place_edge_pins {ring_out_valid ring_out_data* scan_out*} east $::env(PIN_LAYER_HORIZONTAL) \
    $east_from [expr {min($east_to, $east_from + 20)}]

# South: results, clock and reset, source words, destination words, from west to
# east, ending short of the decode table column
set table_x [expr {$core_right - 2 * [ord::dbu_to_microns [[[macro_matching fakeram7_128x64 {history_h1_b0}] getMaster] getWidth]] - $::env(LANE_EAST_CHANNEL)}]
place_edge_pins {res_valid res_ready res_desc* clk_core rst_core_n src_valid src_ready src_last src_data* dst_valid dst_ready dst_last dst_data*} \
    south $::env(PIN_LAYER_VERTICAL) [expr {$core_left + 10}] [expr {$table_x - $keepout_x - 2}]

# Top pins: fabric ports and their clocks on the south edge, ring and scan on the west
source $::env(FLOW_DIR)/common/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# West: under lane 0, ring in and out, then scan
set lane_height 0
foreach inst [$block getInsts] {
    if {[regexp {^u_lane0$} [$inst getName]]} {
        set lane_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    }
}
if {$lane_height == 0} {
    utl::error FLW 503 "no lane instance u_lane0"
}
set strip_top [expr {$core_top - $lane_height - 0.048}]
place_edge_pins {clk_ring rst_ring_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* scan_en scan_mode scan_in* scan_out*} \
    west $::env(PIN_LAYER_HORIZONTAL) [expr {$core_bottom + 5}] [expr {$strip_top - 5}]

# South: read side and commands to the west, write side to the east, clocks
# and resets in the middle
place_edge_pins {cmd_valid cmd_ready cmd_desc* cpl_valid cpl_ready cpl_desc* m_axi_ar* m_axi_r*
                 clk_fab rst_fab_n clk_core rst_core_n m_axi_aw* m_axi_w* m_axi_b*} \
    south $::env(PIN_LAYER_VERTICAL) [expr {$core_left + 5}] [expr {$core_right - 5}]

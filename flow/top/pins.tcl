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
        set lane_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    }
}
if {$lane_height == 0} {
    utl::error FLW 503 "no lane instance u_lane0"
}
set strip_top [expr {$core_top - $lane_height - 0.048}]
place_edge_pins {clk_ring rst_ring_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* scan_en scan_mode scan_in* scan_out*} \
    west $::env(PIN_LAYER_HORIZONTAL) [expr {$core_bottom + 5}] [expr {$strip_top - 5}]

# South: the write data under the middle page buffers, between the stagings of
# lanes 1 and 2, the
# read data west of it, and the handshakes, clocks and resets between the two.
# The command and completion data stand at the west end, near the sequencer and
# the mapping FIFO.
# rst_fab_n reaches cmd_ready, cpl_valid, m_axi_rready and m_axi_bready through
# logic alone, so those pins stand right beside it.
set page_width 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set page_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    }
}
set middle [expr {($core_left + $core_right) / 2}]
set row_width [expr {4 * $lane_width + 3 * $::env(TOP_CHANNEL)}]
set write_left [expr {$middle - $row_width / 2 + $lane_width + $::env(TOP_CHANNEL) + $page_width}]
set write_right [expr {2 * $middle - $write_left}]
set handshake_left [expr {$write_left - 8}]
set read_left [expr {$handshake_left - 95}]
set layer $::env(PIN_LAYER_VERTICAL)
place_edge_pins {m_axi_ar* cmd_desc* cpl_desc*} south $layer [expr {$core_left + 5}] $read_left
place_edge_pins {m_axi_rid* m_axi_rresp* m_axi_rlast m_axi_rdata* m_axi_rvalid m_axi_rready} \
    south $layer $read_left $handshake_left
place_edge_pins {cmd_valid cmd_ready rst_fab_n clk_fab rst_core_n cpl_valid cpl_ready
                 m_axi_bready m_axi_bvalid m_axi_bid* m_axi_bresp*} south $layer $handshake_left $write_left

# clk_core stands in the middle of the south edge, between the two halves of
# the write data, so that its tree reaches the four lanes alike. Near the
# handshakes it was 250 um from lane 3's clock pin, which no buffer chain
# reached before about 265 ps, against 140 to 200 ps for the other lanes.
set write_names [ports_in_order {m_axi_wvalid m_axi_wready m_axi_wlast m_axi_wstrb* m_axi_wdata*}]
set half [expr {[llength $write_names] / 2}]
place_edge_pins [lrange $write_names 0 [expr {$half - 1}]] south $layer $write_left [expr {$middle - 2}] names
place_edge_pins {clk_core} south $layer [expr {$middle - 2}] [expr {$middle + 2}]
place_edge_pins [lrange $write_names $half end] south $layer [expr {$middle + 2}] $write_right names
place_edge_pins {m_axi_aw*} south $layer $write_right [expr {$core_right - 5}]

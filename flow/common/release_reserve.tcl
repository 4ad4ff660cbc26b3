# Lift the partial blockages at the SRAM pin edges once cells are spread
# The detailed placer refuses the taps under them, and the room they left
# stays free for the hold buffers that repair adds later.
set lifted 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
utl::info FLW 401 "lifted $lifted pin-edge blockages"

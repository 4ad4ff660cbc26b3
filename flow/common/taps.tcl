# Well taps and end caps
# The keep-out around each macro is made here: rows within the halo are cut.
# Row pieces narrower than the least width are dropped too. The end caps are
# tap cells, so every row that is kept has a tap at both ends.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_KEEPOUT_X) \
    -halo_width_y $::env(MACRO_KEEPOUT_Y) \
    -row_min_width $::env(ROW_MIN_WIDTH)

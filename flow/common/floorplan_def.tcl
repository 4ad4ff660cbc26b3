# Floorplan hand-off: macros, pins, rows, taps and grid as DEF
write_def $::env(RESULTS_DIR)/2_floorplan.def

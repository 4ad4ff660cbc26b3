# Setup repair after detailed placement, then the placement hand-off
# The top's paths are mostly long wires between the stagings, the packer and
# the fabric side, so they are buffered and sized here rather than left for
# the clock-tree stage, and the placed timing shows what is left.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/common/place_report.tcl

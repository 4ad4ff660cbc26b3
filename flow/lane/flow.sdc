# Layout constraints for the lane: the functional SDC with scan_en left free
# The layout tools repair one mode, so scan_en is released to give the shift
# paths their hold repair too. scan_mode stays at 0, because its reset bypass
# would otherwise put the reset pins on every register's data path.
source $::env(PROJECT_ROOT)/constraints/gcr_lane.func.sdc
unset_case_analysis [get_ports scan_en]

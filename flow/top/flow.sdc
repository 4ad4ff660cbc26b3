# Layout constraints for the top: the functional SDC with scan_en left free
# As in the lane, scan_en is released for hold repair on the shift paths and
# scan_mode stays at 0 to keep the reset bypass off the data paths.
source $::env(PROJECT_ROOT)/constraints/gcr_top.func.sdc
unset_case_analysis [get_ports scan_en]

# Routing of a functional ECO's changed nets, with every other net's wires
# held as fixed special wiring (flow/common/hold_wires.py writes the DEF). The
# ECO reads the violations that are left from the report.
source $::env(FLOW_DIR)/common/eco_read_lefs.tcl
read_def $::env(ECO_SCRATCH_DEF)
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/top/global_route.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_functional_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_functional_eco_drc.rpt -droute_end_iter 64 -verbose 1
write_def $::env(ECO_SCRATCH_ROUTED)

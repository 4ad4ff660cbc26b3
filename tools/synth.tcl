# Synthesis of one level, run as: gatesyn tools/synth.tcl
# Settings come from the environment that tools/tools.mk exports.

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT_DIR)
set lib_dir    $::env(SYNTH_LIB_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Slow-corner standard cells
# The first Vt listed gives the flops and clock cells, so LVT leads.
set libs {}
foreach vt $::env(SYNTH_VT_LIST) {
    foreach group {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz} {
        lappend libs $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $libs

# Macros last, since the first library sets the time unit
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Barred cells
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan cells and clock gates are
# placed only by the scan swap and the RTL wrappers.
set_dont_use $::env(SYNTH_DONT_USE)

read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEFS)

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers stay as written
# Constant, equal or complementary registers would otherwise be joined, which
# the register-level checks against the RTL cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top -unit_per_file -ignore_assertions {*}$::env(SYNTH_SOURCES)

link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates of the RTL
# An always-enabled gate would be removed without dont_touch.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 10 > $out_dir/checks.rpt

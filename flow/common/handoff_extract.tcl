# Hand-off parasitics of a final layout, one SPEF for each corner
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

# The technology LEF gives the cuts no resistance, so they take the kit's RC
# settings, which are in kilohms. Without them every via reads as 0 ohms.
set settings [open $::env(VIEW_RC_SETTINGS)]
set cuts 0
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $settings
if {$cuts == 0} {
    puts stderr "ERROR: $::env(VIEW_RC_SETTINGS) sets no via resistance"
    exit 1
}

# The kit's rules hold one process corner, so a single extraction serves
# every corner's file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
foreach path $::env(VIEW_SPEFS) {
    write_spef $path
}

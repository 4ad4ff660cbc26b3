# Hand-off views of a final layout at one corner: a Liberty model and LEF, the
# constraints of one mode, or the netlist

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
if {[info exists ::env(VIEW_DEF)]} {
    foreach lef $::env(VIEW_LEFS) {
        read_lef $lef
    }
    read_def $::env(VIEW_DEF)
} else {
    read_db $::env(VIEW_ODB)
}

# Port budgets count from the mean clock arrival at the registers, which the
# constraints turn into a reference pin once the tree is built.
if {[info exists ::env(VIEW_SDC)]} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
}

if {[info exists ::env(VIEW_SDC_OUT)]} {
    write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}

# Netlist without taps, fill and decap, which have no signal pins
if {[info exists ::env(VIEW_NETLIST)]} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signals 0
            foreach terminal [$master getMTerms] {
                if {[$terminal getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
}

if {[info exists ::env(VIEW_LIBERTY)]} {
    write_timing_model -library_name $::env(VIEW_LIBRARY_NAME) -cell_name $::env(VIEW_DESIGN) $::env(VIEW_LIBERTY)
}
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

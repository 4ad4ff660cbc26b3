# Read one level, or the top with its lanes, at one corner from the final layout
# Settings come from the environment, which the calling script fills in.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "ERROR: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        puts stderr "ERROR: cannot read $path"
        exit 1
    }
    return $path
}

# Libraries of one corner: SS is the flow's WC set, FF its BC set
set corner [need STA_CORNER]
if {$corner ni {SS FF}} {
    puts stderr "ERROR: corner $corner is neither SS nor FF"
    exit 1
}
set library_dir [need STA_LIBRARY_DIR]

# The sequential views are copies whose clock gates pass the clock in shift, as
# the sign-off's do (scripts/free_gate_views.py). With the kit's views the timer
# gives the registers behind a gate no clock while scan_en is held at 1, and the
# constraints then take the port budgets' reference registers from the mean
# arrival of the ungated registers alone.
set gate_views [need STA_GATE_VIEWS]
foreach vt {LVT RVT SLVT} {
    foreach path [list $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                      $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                      $gate_views/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
                      $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty [need_file $path]
    }
}

# The SRAM views are typical only; the SDC derates them at both corners
foreach macro [need STA_MACROS] {
    read_liberty [need_file $library_dir/$macro.lib]
}

# Netlists: a lane module read from its own netlist must not turn into a black box
foreach netlist [need STA_NETLISTS] {
    read_verilog [need_file $netlist]
}
set link_make_black_boxes 0
link_design [need STA_DESIGN]

# Extracted wires, the lane's once for each copy
read_spef [need_file [need STA_SPEF]]
if {[info exists ::env(STA_BLOCKS)] && $::env(STA_BLOCKS) ne ""} {
    set block_spef [need_file [need STA_BLOCK_SPEF]]
    foreach instance $::env(STA_BLOCKS) {
        read_spef -path $instance $block_spef
    }
}

# Every driver with loads must have extracted wires, the lanes' copies too
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach word [split $annotation "\n"] {
    set name [string trim $word]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    # A port drives the net of its own name
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net eq "" && $pin ne ""} {
        continue
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend bare $name
    }
    # ten are enough to show
    if {[llength $bare] >= 10} {
        break
    }
}
if {[llength $bare]} {
    puts stderr "ERROR: drivers with loads have no parasitics, such as [lrange $bare 0 4]"
    exit 1
}

# Constraints, with the port budgets taken against the built tree
set ::clock_tree_built 1
read_sdc [need_file [need STA_SDC]]
set_propagated_clock [all_clocks]

# Reference registers of the port budgets
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    puts "reference\t$clock\t[string range $key [string length $clock]+1 end]"
}


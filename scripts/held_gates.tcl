# Clock gates held open by a case analysis, freed for the timer
#
# The kit's clock gates (ICG*) give their rising CLK to GCLK arc no condition
# and their falling arc the condition "ENA or SE". Where a case analysis holds
# SE or ENA at 1 (scan_en in shift), that condition is true, the standalone
# OpenSTA (3.1.0) that the project's checks run then drops the unconditioned
# arc, and no rising clock edge passes the gate: every register behind it goes
# untimed. The layout flow's timer and the sign-off time them. free_held_clock_gates
# marks each such pin as unknown (set_logic_dc), so that the clock passes, and
# drops the gate's clock-gating check on it, which a held pin does not have.
# It returns the number of pins freed.
proc free_held_clock_gates {} {
    set gates {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] in {SE ENA} && [sta::pin_sim_logic_value $pin] eq "1"} {
                lappend gates $pin
            }
        }
    }
    if {[llength $gates] > 0} {
        set_logic_dc $gates
        set_false_path -to $gates
    }
    return [llength $gates]
}

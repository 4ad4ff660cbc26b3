# gcr_lane, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 740.7 [get_ports clk_core]

# clk_ring
create_clock -name clk_ring -period 5000 [get_ports clk_ring]

# uncertainty and derates
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they take 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# Functional mode holds the scan enable low, so no flop shifts.
set_case_analysis 0 [get_ports scan_en]
# Scan mode low: the reset synchronizers and clock gates work as in the field.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {src_ready dst_valid dst_data* dst_last res_valid res_desc*}]
# Ring and scan outputs run down the channel to the top's registers and
# lockup latches in the strip, 180 to 250 um of routed wire
set_load 50 [get_ports {ring_out_* scan_out*}]

# core ports on the south edge: the top registers both sides and keeps 300 ps of its own wiring
set core_inputs [get_ports {src_valid src_data* src_last dst_ready res_ready}]
set core_outputs [get_ports {src_ready dst_valid dst_data* dst_last res_valid res_desc*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 300 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 300 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# ring ports: half the ring period, as at the top's west edge
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 2500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 2500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# scan data in functional mode: launched and captured by the core clock, blocked by scan_en
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 371 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 371 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset pins are asynchronous: each reaches only its reset synchronizers, so bound the wire and leave hold out.
# The lane takes 300 ps of the core reset's 740 ps and half of the ring reset's period, the top the rest.
set_max_delay 300 -from [get_ports rst_core_n]
set_max_delay 2500 -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
# With scan_mode at 0 the core reset pin reaches no register data pin. Synthesis builds the scan bypass of its
# synchronizer with a consensus term that case analysis cannot close, so those paths are declared false here.
set_false_path -setup -from [get_ports rst_core_n] -to [all_registers -data_pins]

# The ring-to-core register handshake keeps its data stable while the request or acknowledge crosses two flops,
# so each direction is bounded by one core period and has no hold relation.
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Scan data in functional mode
# With scan_en held at 0 by the case analysis above, every scan flip-flop loads
# its D input (the flat run of the top shows 0 on every SE pin), so no register
# loads an SI pin, and the lockup latches, the only latches, feed only SI pins
# and scan outputs. Setup from the registers of a clock into these pins of
# the same clock is false. The paths start at the registers rather than at the
# clock, so that the scan ports keep their budgets, and because the sign-off
# timer's pulse-width search slowed tenfold on exceptions that start from a
# clock and end at every SI pin. Their hold checks stay, since shift needs the
# same ones, and a chain that changes clock keeps the crossing bound above.
# The top and the flat run of the top with its lanes state this exception in
# the same words.
proc scan_pins {clock} {
    set flops [all_registers -clock $clock -cells -edge_triggered]
    set latches [all_registers -clock $clock -cells -level_sensitive]
    return [concat [get_pins -quiet -of_objects $flops -filter "lib_pin_name == SI"] \
        [get_pins -quiet -of_objects $latches -filter "lib_pin_name == D"]]
}
set_false_path -setup -from [all_registers -clock clk_core -cells] -to [scan_pins clk_core]
set_false_path -setup -from [all_registers -clock clk_ring -cells] -to [scan_pins clk_ring]

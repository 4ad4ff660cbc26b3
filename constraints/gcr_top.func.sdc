# gcr_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 740.7 [get_ports clk_core]

# clk_fab
create_clock -name clk_fab -period 1000 [get_ports clk_fab]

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
set_load 5 [all_outputs]
set_load 10 [get_ports {ring_out_* scan_out*}]

# AXI4, command and completion ports: 400 ps each side of the fabric router
set fabric_inputs [get_ports -filter "direction == input" {m_axi_* cmd_* cpl_*}]
set fabric_outputs [get_ports -filter "direction == output" {m_axi_* cmd_* cpl_*}]
set outside [at_mean_arrival clk_fab]
set_input_delay {*}$outside -max 400 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 400 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# ring ports: half the ring period, the next stop being across the die
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 2500 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 2500 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# scan data in functional mode: half the core period, blocked by scan_en
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 371 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 371 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset pins are asynchronous: each reaches only reset synchronizers, so bound the wire and leave hold out.
# Each is bounded by the faster period it meets: the core clock for the core and fabric resets, the ring
# period for the ring reset, which reaches only ring-domain synchronizers.
set_max_delay 740 -from [get_ports {rst_core_n rst_fab_n}]
set_max_delay 5000 -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n rst_ring_n}]

# Core and fabric data cross through Gray-pointer FIFOs and the ring through a request and acknowledge handshake
# whose data stays stable while sampled, so each direction is bounded by the faster clock's period, without hold.
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Scan data in functional mode
# With scan_en held at 0 by the case analysis above, every scan flip-flop loads
# its D input (the flat run shows 0 on every SE pin), so no register loads an
# SI pin, and the lockup latches, the only latches, feed only SI pins and scan
# outputs. Setup from the registers of a clock into these pins of the same
# clock is false. The paths start at the registers rather than at the clock,
# so that the scan ports keep their budgets, and because the sign-off timer's
# pulse-width search slowed tenfold on exceptions that start from a clock and
# end at every SI pin. Their hold checks stay, since shift needs the same
# ones, and a chain that changes clock keeps the crossing bound above.
proc scan_pins {clock} {
    set flops [all_registers -clock $clock -cells -edge_triggered]
    set latches [all_registers -clock $clock -cells -level_sensitive]
    return [concat [get_pins -quiet -of_objects $flops -filter "lib_pin_name == SI"] \
        [get_pins -quiet -of_objects $latches -filter "lib_pin_name == D"]]
}
set_false_path -setup -from [all_registers -clock clk_core -cells] -to [scan_pins clk_core]
set_false_path -setup -from [all_registers -clock clk_fab -cells] -to [scan_pins clk_fab]
set_false_path -setup -from [all_registers -clock clk_ring -cells] -to [scan_pins clk_ring]
# A lane read from its views shows its scan inputs as endpoints, and the
# lockup latches in front of them are clocked by clk_core. Which chains enter a
# lane on clk_core flip-flops follows the lane's stitching (chain 0 enters on
# clk_ring ones in the present lane, and keeps the crossing bound), so the
# exception names the capture clock rather than the chains. Read flat with the
# top, a lane's scan inputs are hierarchical pins, which the filter leaves out,
# and its own SI pins stand in the lines above.
set lane_scan_inputs [get_pins -quiet -filter "is_hierarchical == 0" u_lane*/scan_in*]
if {[llength $lane_scan_inputs] > 0} {
    set_false_path -setup -from [all_registers -clock clk_core -cells] -through $lane_scan_inputs \
        -to [get_clocks clk_core]
}

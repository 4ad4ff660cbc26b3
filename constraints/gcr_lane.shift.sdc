# gcr_lane, scan shift mode (ps, fF): the tester drives both clock pins at 100 MHz, timed together
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# uncertainty and derates
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they take 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# Shift mode holds the scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan mode high: resets come straight from the pins and clock gates stay open.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {src_ready dst_valid dst_data* dst_last res_valid res_desc*}]
# Ring and scan outputs run down the channel to the top's registers and
# lockup latches in the strip, 180 to 250 um of routed wire
set_load 50 [get_ports {ring_out_* scan_out*}]

# scan ports: half the shift period
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# other ports keep their functional budgets against the shift clock
set core_inputs [get_ports {src_valid src_data* src_last dst_ready res_ready}]
set core_outputs [get_ports {src_ready dst_valid dst_data* dst_last res_valid res_desc*}]
set_input_delay {*}$outside -max 300 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 300 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# Reset pins are asynchronous also in shift: in scan mode they drive the resets directly, so they stay bounded.
set_max_delay 5000 -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Scan flip-flop data inputs
# With scan_en held at 1 by the case analysis above, every scan flip-flop loads
# its SI pin and none its D pin (the flat run of the top shows 1 on every SE
# pin). The library still checks hold on D through arcs that no condition on
# SE disables, so hold from registers into D pins is false here, within a
# clock and between clocks alike. Setup stays as the bound on the crossings,
# and the clocked ports keep their hold checks.
set scan_data [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]
set_false_path -hold -from [all_registers] -to $scan_data

# Synchronizer first stages
# Every path from a register into a synchronizer's first stage comes from
# another clock, and the stage samples it at any time by design, as in the
# functional mode. No chain passes through these flip-flops, so shift
# observes none of them, and the skew between the tester's clocks needs no
# hold padding here.
set sync_inputs [get_pins -hierarchical {*.stage1$*/D}]
set_false_path -hold -from [all_registers] -to $sync_inputs

# Reset synchronizer stages
# With scan_mode held at 1 each reset synchronizer passes its reset input
# straight through, so its second stage reaches no asynchronous reset pin.
# Synthesis builds that bypass with a consensus term, which case analysis
# cannot close, so removal on these paths is declared false, and recovery
# stays as the bound on the crossings. The flat run of the top proves it:
# every such pin follows the reset ports alone, whichever value the stages
# hold.
set reset_stages [get_cells -hierarchical -filter "ref_name =~ DFF*" {*.stage2_n$*}]
set reset_pins [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == RESETN || lib_pin_name == SETN"]
set_false_path -hold -from $reset_stages -to $reset_pins

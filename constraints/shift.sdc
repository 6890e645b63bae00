# Stroker scan shift mode

# Shift clock on the core clock port
create_clock -name clk -period 40.0 -waveform {0 20} [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift clock on the ring clock port, in phase with the core port
create_clock -name ring_clk -period 40.0 -waveform {0 20} [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Shift is on, so every scan flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the reset ports reach the flops directly.
set_case_analysis 1 [get_ports scan_mode]
# The front end, the rasterizer and the previous ring node hold the functional inputs still while the chains shift.
set_case_analysis 0 [get_ports {seg_valid seg_data[*] out_credit ring_in_valid ring_in_data[*]}]

source constraints/common.sdc

# Drive the scan inputs from the tester side
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_en scan_mode scan_in[*]}]

source /opt/signoff/sdc.tcl

# Scan chains, against the core clock
set core_side [at_mean_arrival clk]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_side -max 10.0 $scan_inputs
set_input_delay {*}$core_side -min 0.0 $scan_inputs
set_output_delay {*}$core_side -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0.0 [get_ports {scan_out[*]}]

# Intake and output link outputs, which shift too, with their functional budgets against the core clock
set_output_delay {*}$core_side -max 2.9 [get_ports seg_ready]
set_output_delay {*}$core_side -min 0.0 [get_ports seg_ready]
set_output_delay {*}$core_side -max 3.6 [get_ports {out_valid out_data[*] out_link_up}]
set_output_delay {*}$core_side -min 0.0 [get_ports {out_valid out_data[*] out_link_up}]

# Ring outputs with their functional budget against the ring clock port
set ring_side [at_mean_arrival ring_clk]
set_output_delay {*}$ring_side -max 22.5 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Both resets are held inactive through shift and are asserted asynchronously, so their wires are bounded to one core
# period and have no hold check.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

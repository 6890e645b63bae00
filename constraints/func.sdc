# Stroker functional mode

# Core clock
create_clock -name clk -period 7.14 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Scan shift is off in functional mode, so every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are bypassed only in test, so they are in circuit here.
set_case_analysis 0 [get_ports scan_mode]
# The top holds the scan inputs low outside test, and each scan output is gated by scan_en, so both are still here.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/common.sdc

# Drive the intake from the abutting front end, and the ring inputs from the previous node
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {seg_valid seg_data[*]}]
set_load 0.010 [get_ports seg_ready]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {ring_in_valid ring_in_data[*]}]

source /opt/signoff/sdc.tcl

# Intake, against the core clock
set core_side [at_mean_arrival clk]
set intake_inputs [get_ports {seg_valid seg_data[*]}]
set_input_delay {*}$core_side -max 2.9 $intake_inputs
set_input_delay {*}$core_side -min 0.0 $intake_inputs
set_output_delay {*}$core_side -max 2.9 [get_ports seg_ready]
set_output_delay {*}$core_side -min 0.0 [get_ports seg_ready]

# Output link and credits, against the core clock
set link_outputs [get_ports {out_valid out_data[*] out_link_up}]
set_input_delay {*}$core_side -max 3.6 [get_ports out_credit]
set_input_delay {*}$core_side -min 0.0 [get_ports out_credit]
set_output_delay {*}$core_side -max 3.6 $link_outputs
set_output_delay {*}$core_side -min 0.0 $link_outputs

# Register ring, against the ring clock
set ring_side [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_side -max 22.5 $ring_inputs
set_input_delay {*}$ring_side -min 0.0 $ring_inputs
set_output_delay {*}$ring_side -max 22.5 $ring_outputs
set_output_delay {*}$ring_side -min 0.0 $ring_outputs

# The control word crosses from the ring clock under a handshake that is synchronized in two flops, so its bits need only
# arrive within one core period, and a hold check between unrelated clocks means nothing.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The status snapshot crosses to the ring clock under a request and acknowledge that are synchronized in two flops, with
# the same bound and no hold check for the same reason.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Both reset ports reach only two-flop synchronizers in each domain, which sample assertion and release alike, so
# their wires are bounded to one core period and have no hold check.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

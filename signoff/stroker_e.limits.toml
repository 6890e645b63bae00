# Stroker sign-off limits, E derivative: the D derivative's function, outline and pins at lower power

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the synthesized size
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.14

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# Scan shift on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Intake from the abutting front end
[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

# Output link and credits across the channel
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 50

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 22.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 22.5]
load_ff = 50

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 50

# Clocks, resets and every other port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 50

# Fit loop throughput, scaled for fewer than 28 contexts
[[goal]]
figure = "throughput_ratio"
value = "bench_tests_per_cycle * 28 / min(bench_contexts, 28)"
min = 0.95

# Compact outline: about 60% starting utilization at 1.3 to 1, about 22% less die area than the A stepping
[[goal]]
figure = "die_area_um2"
max = 5760000

# Power at the workload, typical corner: about 12% under the D derivative's 192.3 mW
[[goal]]
figure = "power_mw"
max = 170

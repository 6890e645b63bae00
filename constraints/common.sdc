# Stroker default port drivers, loads and derates

# Set the default driver of every input and load of every output
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.050 [all_outputs]

# Derate cells and nets by 5% both ways
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

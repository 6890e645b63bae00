# Layout hooks

# Keep registers single and reset logic as synthesized, so that registers pair in equivalence
proc hook_optimization_settings {} {
    set_opt_config -copy_registers off -keep_reset_gates 1
}

# Buffer the nets of ports under case analysis too (scan_en reaches every scan flop)
proc hook_repair_design {} {
    repair_design -case_ports
}

# Route the named nets on a range of layers, as far as pin access allows
proc hook_route_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}

# Repair setup and hold on extracted wires of a routed design, routing and extracting again after each round
proc hook_repair_routed {rules setup_margin hold_margin} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}

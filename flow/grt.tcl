# Stroker global route

source flow/setup.tcl
set reports $::env(REPORTS_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_1_grt"}]

# Read the constraints again behind the tree, so that port budgets count from the mean clock arrival
set tree_built [llength [get_cells -quiet clk_tap_*]]
if {$tree_built} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    apply_flow_margins
    set_propagated_clock [all_clocks]
}

# Reserve part of Metal2 and Metal3 for pin access, which the cells' pins crowd, and a little of the upper layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route
global_route -congestion_iterations 100 -congestion_report_file $reports/${stage}_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
puts [format "grt: routed, worst setup slack %.3f ns, worst hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

# Repair on global-route parasitics once the tree is built: limits, then setup, then hold with the SRAM margin
if {$tree_built} {
    global_route -start_incremental
    hook_repair_design
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin 0.0
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
    estimate_parasitics -global_routing
    check_placement -verbose
    global_connect
}

# Report slack on global-route parasitics
report_worst_slack -max -digits 3 > $reports/${stage}_slack.rpt
report_worst_slack -min -digits 3 >> $reports/${stage}_slack.rpt
report_tns -digits 3 >> $reports/${stage}_slack.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $reports/${stage}_slack.rpt
report_checks -path_delay max -digits 3 > $reports/${stage}_worst_path.rpt
puts [format "grt: worst setup slack %.3f ns, total %.3f ns, worst hold slack %.3f ns" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

# Stroker repair in scan shift

source flow/setup.tcl
set reports $::env(REPORTS_DIR)

# Read the shift constraints behind the tree. Both clock ports carry the shift clock in phase, so paths between the
# two domains, such as those into the synchronizers' first stages, are timed for hold here and nowhere else. Test
# mode bypasses the reset synchronizers, so the reset ports reach every register's reset pin within the one-period
# bound only here.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_flow_margins
set_propagated_clock [all_clocks]

# Route again with the reserve of the functional stage, then repair setup and recovery, and hold
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
puts [format "shift_repair: worst setup slack %.3f ns, worst hold slack %.3f ns before repair" [worst_slack -max] \
    [worst_slack -min]]
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.0
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
puts [format "shift_repair: worst setup slack %.3f ns, worst hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

# Protect the gates of long nets against antenna charge with diodes where the global routes break the rule
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement -verbose
global_connect

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

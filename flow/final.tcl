# Stroker final views

source flow/setup.tcl
set reports $::env(REPORTS_DIR)

# Read the constraints again behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_flow_margins
set_propagated_clock [all_clocks]

# Extract the routed wires with the kit's nominal rules, and time both corners on them
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)

# Report slack on the extracted wires at both corners
report_worst_slack -max -digits 3 > $reports/6_final_slack.rpt
report_worst_slack -min -digits 3 >> $reports/6_final_slack.rpt
report_tns -digits 3 >> $reports/6_final_slack.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $reports/6_final_slack.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $reports/6_final_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.rpt
puts [format "final: worst setup slack %.3f ns, worst hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

# Write the views that integration takes
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)

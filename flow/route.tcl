# Stroker detailed route

source flow/setup.tcl
set reports $::env(REPORTS_DIR)

# Read the constraints again behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_flow_margins
set_propagated_clock [all_clocks]

# Fill the rows with filler cells ahead of routing. Decap cells are left out, since beside some cells they break the
# kit's Metal1 spacing rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route, and cure antenna violations on the detailed wires
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/5_2_route_antenna.rpt]
puts "route: $antennas antenna violations after routing"

# Join every supply pin again, then report slack on estimated wires along the routes
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/5_2_route_slack.rpt
report_worst_slack -min -digits 3 >> $reports/5_2_route_slack.rpt
report_tns -digits 3 >> $reports/5_2_route_slack.rpt
puts [format "route: worst setup slack %.3f ns, worst hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

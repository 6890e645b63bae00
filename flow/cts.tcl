# Stroker clock tree, first draft

source flow/setup.tcl
set reports $::env(REPORTS_DIR)

# Build the trees of clk and ring_clk. Leaves hold at most eight sinks for the library's fanout limit, and skew is bounded
# so that the builder does not spend it on timing. The planned trunk from the north pin to the die centre, with an
# H-tree to four taps and a double-width rule on Metal5, replaces the builder's upper levels in a later draft.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3
report_clock_skew -digits 3 > $reports/4_cts_skew.rpt
report_clock_latency -digits 3 >> $reports/4_cts_skew.rpt

# Read the constraints again behind the tree, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_flow_margins
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners. The SRAM inputs need 0.85 to 1.4 ns of hold at the slow corner, and the
# flow's 0.1 ns hold margin at the macro clock pins (apply_flow_margins) keeps a margin there for the routed wires.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.0
detailed_placement
check_placement -verbose
global_connect

# Report slack and the tree
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/4_cts_slack.rpt
report_worst_slack -min -digits 3 >> $reports/4_cts_slack.rpt
report_tns -digits 3 >> $reports/4_cts_slack.rpt
report_checks -path_delay min -digits 3 > $reports/4_cts_worst_hold.rpt
puts [format "cts: worst setup slack %.3f ns, worst hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

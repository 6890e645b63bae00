# Stroker placement

source flow/setup.tcl
source flow/scan.tcl
set reports $::env(REPORTS_DIR)

# Give the placer's congestion estimate less room on Metal2 and Metal3, which the pins crowd
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Place the cells for timing and routes
global_placement -timing_driven -routability_driven -density 0.60

# Stitch the scan chains by location
stitch_scan_chains 8

# Buffer the ports and repair slew, capacitance, fanout and tie fan-out
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
detailed_placement

# Repair setup at both corners, the slow one binding
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# Join the new cells' supply pins
global_connect

# Report slack overall, and at the decide stage and control-point select with the flow's reserve and against the sign-off uncertainty
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/3_place_slack.rpt
report_tns -digits 3 >> $reports/3_place_slack.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $reports/3_place_slack.rpt
report_checks -path_delay max -digits 3 > $reports/3_place_worst_path.rpt
set decide_slack {}
foreach uncertainty [list [expr {0.2 + $::env(RESERVE_NS)}] 0.2] {
    set_clock_uncertainty -setup $uncertainty $reserved_clock_pins
    set worst 1e30
    foreach pin $reserved_data_pins {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    lappend decide_slack $worst
}
report_checks -path_delay max -to $reserved_data_pins -digits 3 > $reports/3_place_decide.rpt
report_checks -path_delay max -to $reserved_data_pins -group_path_count 20 -format end -digits 3 >> $reports/3_place_decide.rpt
set_clock_uncertainty -setup [expr {0.2 + $::env(RESERVE_NS)}] $reserved_clock_pins
puts [format "place: worst slack %.3f ns, total negative slack %.3f ns, decide and control-point select %.3f ns (%.3f ns with the reserve)" \
    [worst_slack -max] [total_negative_slack -max] [lindex $decide_slack 1] [lindex $decide_slack 0]]

# Fail on an unconstrained endpoint
check_setup -verbose -unconstrained_endpoints > $reports/3_place_unconstrained.rpt
set text [read [set file [open $reports/3_place_unconstrained.rpt]]]
close $file
# Pass the reset synchronizers' first stages, which the reset ports reach under a maximum delay alone: the timer
# lists them since they have no clocked launch, though their setup is bounded
set count 0
foreach {- pin} [regexp -all -inline -line {^\s+(\S+/\S+)$} $text] {
    with_output_to_variable path {report_checks -to [get_pins $pin] -path_delay max}
    if {[regexp {max_delay} $path] && [regexp {\(input port\)} $path]} {
        puts "place: $pin is bounded by a maximum delay from a port"
        continue
    }
    puts "place: $pin is unconstrained"
    incr count
}
if {$count} {
    error "place: $count unconstrained endpoints, listed in $reports/3_place_unconstrained.rpt"
}

# Fail on a cell or macro whose supply pins are not joined, or on a supply that does not reach them
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "place: [$inst getName]/[[$iterm getMTerm] getName] is not joined to a supply"
            incr loose
        }
    }
}
if {$loose} {
    error "place: $loose supply pins not joined"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)

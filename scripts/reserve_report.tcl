# Decide-stage reserve report

source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Time the routed wires from the sign-off extraction
foreach {corner spef} [list slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)] {
    if {![file exists $spef]} {
        error "reserve_report: no parasitics at $spef"
    }
    puts "reserve_report: reading $spef for the $corner corner"
    read_spef -corner $corner $spef
}

# Find the decide-stage and control-point select registers, and their worst setup slack against the sign-off
# uncertainty alone
set reserve $::env(RESERVE_FLOOR_NS)
set_clock_uncertainty -setup 0.2 $reserved_clock_pins
if {![llength $reserved_data_pins]} {
    error "reserve_report: no register matches $::env(RESERVE_PATTERN)"
}
set worst 1e30
set worst_pin ""
foreach pin $reserved_data_pins {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
    }
}
report_checks -path_delay max -to $worst_pin -digits 3 > $::env(RESERVE_REPORT)
puts [format "reserve_report: %d decide and control-point registers, worst setup slack %.3f ns at %s" \
    [llength [lsort -unique [lmap pin $reserved_data_pins {get_property $pin instance}]]] $worst $worst_pin]
if {$worst < $reserve} {
    error [format "reserve_report: FAIL %.3f ns, under the %.2f ns asked" $worst $reserve]
}
puts [format "reserve_report: PASS %.3f ns, at least the %.2f ns asked" $worst $reserve]

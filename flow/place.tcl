# Stroker placement

source flow/setup.tcl
source flow/scan.tcl
set reports $::env(REPORTS_DIR)

# Give the placer's congestion estimate less room on Metal2 and Metal3, which the pins crowd
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Place the cells for timing and routes, at the plan's target density
source $::env(FLOORPLAN_PLAN)
global_placement -timing_driven -routability_driven -density $plan_density

# Find the centre of the placed instances whose names match a pattern, in database units
proc centroid {pattern} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} {
        error "place: no instance matches $pattern"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Build an island of spare gates and scan flops beside the instances that match a pattern. Gate inputs and flop data
# are tied low and flop resets high. The flops clock from the port's own net, so that the tree builder takes them as
# sinks, and the stitching puts them on the chains. The gates are dont_touch, the flops not, because the tree builder
# stops at a dont_touch sink. A placement group, where given, takes the island's cells too.
proc add_spare_island {name pattern clock_port flops {group_name ""}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set prefix spare_$name

    # Gates
    set gates {}
    set cells {}
    set tied {}
    foreach {kind count} {nand2 8 nor2 8 inv 8 mux2 4 xor2 4} {
        for {set i 0} {$i < $count} {incr i} {
            set gate [odb::dbInst_create $block [$db findMaster sg13g2_${kind}_1] ${prefix}_${kind}_$i]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend tied $iterm
                }
            }
            lappend gates [$gate getName]
            lappend cells $gate
        }
    }

    # Scan flops
    set clock [[$block findBTerm $clock_port] getNet]
    set scan_en [[$block findBTerm scan_en] getNet]
    set high [odb::dbNet_create $block ${prefix}_high]
    set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi]
    [$tie_high findITerm L_HI] connect $high
    lappend cells $tie_high
    for {set i 0} {$i < $flops} {incr i} {
        set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] ${prefix}_flop_$i]
        set q [odb::dbNet_create $block ${prefix}_flop_${i}_q]
        [$flop findITerm CLK] connect $clock
        [$flop findITerm RESET_B] connect $high
        [$flop findITerm SCE] connect $scan_en
        [$flop findITerm Q] connect $q
        [$flop findITerm SCD] connect $q
        lappend tied [$flop findITerm D]
        lappend cells $flop
    }

    # Tie the gate inputs and flop data low, eight pins to a tie cell. Repair leaves the ties of dont_touch pins
    # as they are, so one tie for the whole island would keep all 60 gate inputs.
    for {set i 0} {$i < [llength $tied]} {incr i 8} {
        set index [expr {$i / 8}]
        set low [odb::dbNet_create $block ${prefix}_low_$index]
        set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo_$index]
        [$tie_low findITerm L_LO] connect $low
        foreach iterm [lrange $tied $i [expr {$i + 7}]] {
            $iterm connect $low
        }
        lappend cells $tie_low
    }
    set_dont_touch [get_cells $gates]

    # Join the placement group of the instances served, so that the island may stand inside its region
    if {$group_name ne ""} {
        set group [$block findGroup $group_name]
        if {$group eq "NULL"} {
            error "place: no placement group $group_name"
        }
        foreach cell $cells {
            $group addInst $cell
        }
    }

    # Lay the cells in rows about 40 um wide, centred on the target, for detailed placement to legalize
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set core [$block getCoreArea]
    set span [ord::microns_to_dbu 40]
    set width 0
    foreach cell $cells {
        incr width [[$cell getMaster] getWidth]
    }
    set rows [expr {int(ceil(double($width) / $span))}]
    lassign [centroid $pattern] target_x target_y
    set x0 [expr {[$core xMin] + round(($target_x - $span / 2 - [$core xMin]) / double($site_width)) * $site_width}]
    set y [expr {[$core yMin] + round(($target_y - $rows * $row_height / 2 - [$core yMin]) / double($row_height)) * $row_height}]
    set x $x0
    foreach cell $cells {
        set cell_width [[$cell getMaster] getWidth]
        if {$x + $cell_width > $x0 + $span} {
            set x $x0
            incr y $row_height
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr x $cell_width
    }
    puts [format "place: %s island of %d gates and %d flops on %s beside %s at (%.1f, %.1f)" $name [llength $gates] \
        $flops $clock_port $pattern [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y]]
}

# Put each register that captures an SRAM output in front of the pin that drives it, 4 um into the macro's channel.
# The read access takes 5.2 to 5.4 ns of the 7.14 ns period, so no wire of length may follow it; the placer had
# left 228 of these registers up to 1 mm from their pins (run r3).
# Where the plan asks, follow inverters as well, since timing-driven placement can put a buffer and an inverter pair on
# such a net, which hid 35 capture registers of the D outline from the search (run v2).
set through_inverters [expr {[info exists plan_capture_inverters] && $plan_capture_inverters}]
set captures 0
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set facing_down [expr {[$macro getOrient] eq "R0"}]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$facing_down ? [$box yMin] - [ord::microns_to_dbu 8] : [$box yMax] + [ord::microns_to_dbu 4]}]
        # Follow the net through any buffers that placement put on it, and move those with the register
        set cells {}
        set front [list [$iterm getNet]]
        while {[llength $front]} {
            set next {}
            foreach net $front {
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    set master [[$cell getMaster] getName]
                    if {[string match sg13g2_buf_* $master] && [[$load getMTerm] getName] eq "A"} {
                        lappend cells $cell
                        lappend next [[$cell findITerm X] getNet]
                    } elseif {$through_inverters && [string match sg13g2_inv_* $master] &&
                              [[$load getMTerm] getName] eq "A"} {
                        lappend cells $cell
                        lappend next [[$cell findITerm Y] getNet]
                    } elseif {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* $master]} {
                        lappend cells $cell
                        incr captures
                    }
                }
            }
            set front $next
        }
        foreach cell $cells {
            $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
        }
    }
}
puts "place: $captures SRAM capture registers moved to their pins"
detailed_placement

# Add the spare islands at the decide stage and the ring node
add_spare_island decide u_loop.*decide* clk 8
add_spare_island ring u_ring.* ring_clk 4 ring_node

# Stitch the scan chains by location
stitch_scan_chains 8

# Buffer the ports and repair slew, capacitance, fanout and tie fan-out. The scan ports are buffered by name, since
# case analysis holds them in functional mode and the port buffering passes over them.
estimate_parasitics -placement
buffer_ports
# Each buffer stands at its pin, so that the port's own wire stays short, and is kept through repair, which
# otherwise takes some of them out again.
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set name [regsub -all {[\[\]]} [get_full_name $port] _]
    set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {[$box yMax] + [ord::microns_to_dbu 20]}]]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $port] -location $location \
        -buffer_name ${name}buffer -net_name ${name}buffered]
    set_dont_touch $buffer
}
hook_repair_design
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

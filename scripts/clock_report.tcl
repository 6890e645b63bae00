# Clock tree report

source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Time the routed wires from the sign-off extraction where it is given, else estimate them from placement
if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
    foreach {corner spef} [list slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)] {
        if {![file exists $spef]} {
            error "clock_report: no parasitics at $spef"
        }
        puts "clock_report: reading $spef for the $corner corner"
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

# Read the limits in ns, which the environment may override
proc limit {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}
set insertion_limit [limit CLOCK_INSERTION_LIMIT 3.0]
set skew_limit [limit CLOCK_SKEW_LIMIT 0.6]
set port_limit [limit CLOCK_PORT_LIMIT 0.3]
set macro_port_limit [limit CLOCK_MACRO_PORT_LIMIT 0.5]

set faults 0
set lines {}
proc say {text} {
    lappend ::lines $text
    puts "clock_report: $text"
}
proc fault {text} {
    incr ::faults
    say "FAIL $text"
}
proc check {passed text} {
    if {$passed} {
        say "PASS $text"
    } else {
        fault $text
    }
}

# Return {clock late_arrival} for each clock whose rising source edge reaches the pin. The late arrival is taken at
# every sink, so that the 5% early and late derates do not count as skew.
proc arrivals {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} {
            continue
        }
        set late {}
        foreach value [list $rise_late $fall_late] {
            if {[string is double -strict $value]} {
                lappend late $value
            }
        }
        if {[llength $late]} {
            dict set found $clock [tcl::mathfunc::max {*}$late]
        }
    }
    return $found
}

# Collect the register and macro clock pins
puts "clock_report: collecting sinks"
set macro_clock_pins {
    RM_IHPSG13_2P_256x32_c2_bm_bist {A_CLK B_CLK}
    RM_IHPSG13_1P_256x64_c2_bm_bist {A_CLK}
}
set sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property $pin instance]
    if {![dict exists $macro_clock_pins [get_property $cell ref_name]]} {
        dict set sinks $pin registers
    }
}
set macro_count 0
foreach {master names} $macro_clock_pins {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $master" *] {
        incr macro_count
        foreach name $names {
            set pin [get_pins -quiet [get_full_name $cell]/$name]
            if {![llength $pin]} {
                fault "[get_full_name $cell] has no pin $name"
                continue
            }
            dict set sinks $pin "macro clock pins"
        }
    }
}

# Collect the clock pins of the clock gates
set gate_masters {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![dict exists $gate_masters $master]} {
        set library_cell [get_property $cell liberty_cell]
        dict set gate_masters $master [expr {$library_cell ne "" && [get_property $library_cell is_clock_gate]}]
    }
    if {[dict get $gate_masters $master]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                dict set sinks $pin "clock gates"
            }
        }
    }
}

# Read each sink's arrival at both corners, and sort the sinks by clock
set corners {slow fast}
puts "clock_report: reading arrivals at [dict size $sinks] sinks"
set clock_of {}
set at {}
set unclocked {}
dict for {pin group} $sinks {
    foreach corner $corners {
        set found [arrivals $pin $corner]
        if {$corner eq [lindex $corners 0]} {
            if {[dict size $found] != 1} {
                lappend unclocked [list $pin $group [dict keys $found]]
                break
            }
            dict set clock_of $pin [lindex [dict keys $found] 0]
        }
        dict set at $pin $corner [dict get $found [dict get $clock_of $pin]]
    }
}
foreach item $unclocked {
    lassign $item pin group clocks
    set text [expr {[llength $clocks] ? "clocked by $clocks" : "reached by no clock"}]
    fault "$group: [get_full_name $pin] is $text"
}

# Sum up a clock's sinks by group at one corner
proc summary {clock corner} {
    global sinks clock_of at
    set groups {}
    set all {}
    dict for {pin group} $sinks {
        if {[dict exists $clock_of $pin] && [dict get $clock_of $pin] eq $clock} {
            set time [dict get $at $pin $corner]
            dict lappend groups $group $time
            lappend all $time
        }
    }
    set ordered {}
    foreach group {registers "clock gates" "macro clock pins"} {
        if {[dict exists $groups $group]} {
            dict set ordered $group [dict get $groups $group]
        }
    }
    dict set ordered all $all
    return $ordered
}

proc stats {times} {
    set count [llength $times]
    if {!$count} {
        return {0 0 0 0}
    }
    list $count [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / $count}]
}

proc table {clock corner groups} {
    say [format "%s at the %s corner, late clock arrival in ns" $clock $corner]
    say [format "  %-18s %6s %8s %8s %8s %8s" sinks count min max mean skew]
    dict for {group times} $groups {
        lassign [stats $times] count low high mean
        say [format "  %-18s %6d %8.3f %8.3f %8.3f %8.3f" $group $count $low $high $mean [expr {$high - $low}]]
    }
}

# Check the core clock's insertion and skew at the slow corner
set core_clock clk
set macro_clock_pins_expected 28
set means {}
foreach corner $corners {
    set groups [summary $core_clock $corner]
    table $core_clock $corner $groups
    set captures {}
    foreach group {registers "macro clock pins"} {
        if {[dict exists $groups $group]} {
            lappend captures {*}[dict get $groups $group]
        }
    }
    dict set means $core_clock $corner [lindex [stats $captures] 3]
}
set groups [summary $core_clock [lindex $corners 0]]
foreach group {registers "clock gates" "macro clock pins"} {
    if {![dict exists $groups $group]} {
        fault "$core_clock reaches no $group"
    }
}
set macro_found [expr {[dict exists $groups "macro clock pins"] ? [llength [dict get $groups "macro clock pins"]] : 0}]
if {$macro_found != $macro_clock_pins_expected} {
    fault "$core_clock reaches $macro_found macro clock pins on $macro_count macros, not $macro_clock_pins_expected"
}
# Judge insertion and skew over the sinks that capture data, the registers and the macro clock pins. A clock gate's
# clock pin stands a gate and a subtree ahead of its registers, so it is early by design and reported apart.
set leaves {}
foreach group {registers "macro clock pins"} {
    if {[dict exists $groups $group]} {
        lappend leaves {*}[dict get $groups $group]
    }
}
lassign [stats $leaves] count low high mean
set skew [expr {$high - $low}]
check [expr {$count && $high <= $insertion_limit}] \
    [format "%s insertion %.3f ns at the %s corner, limit %.3f" $core_clock $high [lindex $corners 0] $insertion_limit]
check [expr {$count && $skew <= $skew_limit}] \
    [format "%s skew %.3f ns over %d register and macro clock pins at the %s corner, limit %.3f" $core_clock $skew \
        $count [lindex $corners 0] $skew_limit]
say [format "INFO %s mean arrival %.3f ns at the %s corner, %.3f ns at the %s corner" $core_clock \
    [dict get $means $core_clock [lindex $corners 0]] [lindex $corners 0] [dict get $means $core_clock [lindex $corners 1]] [lindex $corners 1]]
if {[dict exists $groups "clock gates"]} {
    lassign [stats [dict get $groups "clock gates"]] count low high mean
    say [format "INFO %s clock gates from %.3f to %.3f ns" $core_clock $low $high]
}

# Report the ring clock for information
set ring_clock ring_clk
foreach corner $corners {
    set groups [summary $ring_clock $corner]
    if {![llength [dict get $groups all]]} {
        fault "$ring_clock reaches no sinks"
        break
    }
    dict set means $ring_clock $corner [lindex [stats [dict get $groups all]] 3]
    if {$corner eq [lindex $corners 0]} {
        table $ring_clock $corner $groups
        lassign [stats [dict get $groups all]] count low high mean
        say [format "INFO %s insertion %.3f ns, skew %.3f ns at the %s corner" $ring_clock $high [expr {$high - $low}] $corner]
    }
}

# Find the sinks whose data pin is fed from a port, or whose output drives one, through at most six buffers or
# inverters, which repair adds on the long ring wires. A clock gate's enable counts as a data pin, because seg_valid is captured by the intake's port clock gate.
proc port_sinks {port} {
    global sinks
    set inward [expr {[get_property $port direction] eq "input"}]
    set found {}
    set front [get_nets -quiet -of_objects $port]
    for {set depth 0} {$depth <= 6 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            set pins [get_pins -quiet -of_objects $net -filter [expr {$inward ? "direction == input" : "direction == output"}]]
            foreach pin $pins {
                set cell [get_property $pin instance]
                set name [get_property [get_property $pin liberty_port] name]
                set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
                if {[llength $clock_pins] == 1 && [dict exists $sinks [lindex $clock_pins 0]] &&
                    (!$inward || $name in {D GATE})} {
                    lappend found [lindex $clock_pins 0]
                    continue
                }
                set library_cell [get_property $cell liberty_cell]
                if {$depth < 6 && $library_cell ne "" &&
                    ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
                    set ahead [get_pins -of_objects $cell -filter [expr {$inward ? "direction == output" : "direction == input"}]]
                    lappend next {*}[get_nets -quiet -of_objects $ahead]
                }
            }
        }
        set front $next
    }
    return $found
}

# Measure every port register against its clock's mean at both corners. Ports next to the FIFO macros may stand
# further from the mean.
puts "clock_report: tracing port registers"
set macro_ports {seg_valid seg_data out_data}
set unbudgeted_ports {rst_n ring_rst_n scan_en scan_mode scan_in scan_out}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_groups {}
set port_counts {}
set misses {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set group [regsub {\[\d+\]$} $name {}]
    if {$name in $clock_ports || $group in $unbudgeted_ports} {
        continue
    }
    set bound [expr {$group in $macro_ports ? $macro_port_limit : $port_limit}]
    set found [port_sinks $port]
    if {![llength $found]} {
        fault "$name reaches no register within six buffers"
        continue
    }
    foreach pin $found {
        if {![dict exists $clock_of $pin]} {
            continue
        }
        set clock [dict get $clock_of $pin]
        dict set port_groups $group clock $clock
        dict set port_groups $group limit $bound
        dict incr port_counts $group
        foreach corner $corners {
            set offset [expr {[dict get $at $pin $corner] - [dict get $means $clock $corner]}]
            if {![dict exists $port_groups $group $corner] || abs($offset) > abs([dict get $port_groups $group $corner])} {
                dict set port_groups $group $corner $offset
            }
            if {abs($offset) > $bound} {
                lappend misses [format "%s %s at the %s corner: %+.3f ns from the mean, limit %.3f" \
                    $name [get_full_name $pin] $corner $offset $bound]
            }
        }
    }
}
say "port registers against their clock's mean, ns"
say [format "  %-16s %-9s %6s %8s %8s %6s" port clock sinks slow fast limit]
foreach group [lsort -dictionary [dict keys $port_groups]] {
    set entry [dict get $port_groups $group]
    say [format "  %-16s %-9s %6d %+8.3f %+8.3f %6.3f" $group [dict get $entry clock] [dict get $port_counts $group] \
        [dict get $entry slow] [dict get $entry fast] [dict get $entry limit]]
}
if {[llength $misses]} {
    foreach text [lrange $misses 0 19] {
        say "  $text"
    }
    if {[llength $misses] > 20} {
        say "  and [expr {[llength $misses] - 20}] more"
    }
}
check [expr {![llength $misses]}] "[llength $misses] port register arrivals beyond their limit of the mean"

# Write the report
set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines \n]
close $report

if {$faults} {
    error "clock_report: $faults faults"
}
puts "clock_report: PASS"

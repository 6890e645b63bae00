# Late gated clock branches

# Read a pin's late clock arrival at the slow corner
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    set late {}
    foreach line [split $text \n] {
        if {[regexp {^\(\S+ \^\) r \S+:(\S+) f \S+:(\S+)} $line -> rise fall]} {
            foreach value [list $rise $fall] {
                if {[string is double -strict $value]} {
                    lappend late $value
                }
            }
        }
    }
    if {![llength $late]} {
        error "timing_eco: no clock arrival at [get_full_name $pin]"
    }
    return [tcl::mathfunc::max {*}$late]
}

# Find the earliest macro clock pin, and the register clock pins by name, which the timer gives without the
# database's escapes. Clock arrivals are read on the global routes, ahead of extraction, because the extraction leaves
# out the clock nets' wires (1.60 ns against sign-off's 2.60 ns at the latest register of run r8), where the routes'
# estimate came within 6 ps.
estimate_parasitics -global_routing
set block [ord::get_db_block]
set earliest {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach name {A_CLK B_CLK} {
        set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
        if {[llength $pin]} {
            lappend earliest [late_arrival $pin]
        }
    }
}
if {[llength $earliest] != 28} {
    error "timing_eco: [llength $earliest] macro clock pins found, not 28"
}
set earliest [tcl::mathfunc::min {*}$earliest]
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] $pin
}

# Return the earliest and latest register arrival below a clock net, through its buffers
proc arrivals_below {net} {
    global register_clock_pins
    set times {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend times {*}[arrivals_below [[$inst findITerm X] getNet]]
            continue
        }
        set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[dict exists $register_clock_pins $name]} {
            lappend times [late_arrival [dict get $register_clock_pins $name]]
        }
    }
    if {![llength $times]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Return the clock gate whose registers end latest, with their earliest and latest arrival
proc latest_gate {gates} {
    set found {}
    set latest 0.0
    foreach gate $gates {
        set span [arrivals_below [[$gate findITerm GCLK] getNet]]
        if {[llength $span] && [lindex $span 1] > $latest} {
            set latest [lindex $span 1]
            set found [list $gate {*}$span]
        }
    }
    if {![llength $found]} {
        error "timing_eco: no register found below the clock gates"
    }
    return $found
}

# Reconnect a clock pin to another net, and route both nets again
proc move_clock_pin {iterm net} {
    set old [$iterm getNet]
    global_route -start_incremental
    $iterm disconnect
    $iterm connect $net
    foreach changed [list $old $net] {
        if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
        }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Move the clock pin of the gate whose registers end latest one level up the tree, from its buffer's output to that
# buffer's input, while any register ends more than the budget after the earliest macro clock pin. The tree builder
# hangs some gate copies on a leaf with a root buffer below them, and their registers ended 0.605 ns after that pin
# (run r8). Taking the root buffer out left the gate driving long leaf wires, which made those branches later
# (0.988 ns, run k1), and moving 27 gates at once loaded the buffers above them, which made others as late (run k2).
# A move is kept only where the gate's registers then end earlier, no other register ends later than they did, and
# none comes before the earliest macro clock pin. The trunk and the H-tree are left as built.
set late_budget $::env(CLOCK_LATE_BUDGET)
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
set tried 0
set moves 0
lassign [latest_gate $gates] gate first last
puts [format "timing_eco: earliest macro clock pin %.3f ns, latest register %.3f ns below %s" $earliest $last \
    [$gate getName]]
while {$last - $earliest > $late_budget && $tried < 48} {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [regexp {^clk_(trunk|h|tap)_} [$buffer getName]]} {
        break
    }

    # Count the pins of the net above, since a net that already drives eight, the kit's fanout limit, takes no more.
    # On C a kept move had given a leaf nine (run r13).
    set loads 0
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }

    # Move the pin, and undo the move unless the latest register ends earlier
    incr tried
    move_clock_pin $clock_pin [[$buffer findITerm A] getNet]
    lassign [arrivals_below [[$gate findITerm GCLK] getNet]] moved_first moved_last
    lassign [latest_gate $gates] next_gate next_first next_last
    if {$moved_last < $last - 0.02 && $next_last <= $last && $moved_first >= $earliest && $loads < 8} {
        incr moves
        puts [format "timing_eco: clock pin of %s moved up, its registers from %.3f to %.3f ns, latest register %.3f ns" \
            [$gate getName] $moved_first $moved_last $next_last]
        lassign [list $next_gate $next_first $next_last] gate first last
    } else {
        move_clock_pin $clock_pin $net
        puts [format "timing_eco: clock pin of %s left, since its registers would end at %.3f ns and the latest register at %.3f ns, with %d pins on the net above" \
            [$gate getName] $moved_last $next_last $loads]
        break
    }
}
puts [format "timing_eco: %d clock pins moved up, latest register %.3f ns, %.3f ns after the earliest macro clock pin" \
    $moves $last [expr {$last - $earliest}]]

# Where the stepping asks, delay the earliest macro's clock pins with a buffer beside the macro while the latest
# register still ends more than the budget after them. On the three-entry netlists the latest registers ended 0.619 ns
# (C) and 0.636 ns (D) after the earliest macro clock pin at sign-off, where no gate move helped any more (runs c8 and
# v2). Each macro is delayed once, and the timing repair that follows mends hold at its inputs.
proc macro_clock_pins {cell} {
    get_pins -of_objects $cell -filter "name == A_CLK || name == B_CLK"
}
if {[info exists ::env(CLOCK_MACRO_DELAY)] && $::env(CLOCK_MACRO_DELAY)} {
    set delayed {}
    while {$last - $earliest > $late_budget && [llength $delayed] < 16} {
        set first {}
        set first_time 1e9
        foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
            if {[get_full_name $cell] in $delayed} continue
            foreach pin [macro_clock_pins $cell] {
                if {[late_arrival $pin] < $first_time} {
                    set first_time [late_arrival $pin]
                    set first $cell
                }
            }
        }
        if {![llength $first]} break
        set name [get_full_name $first]
        lappend delayed $name

        # Put a buffer 6 um in front of each clock pin, in the macro's channel, since the tree can feed the two ports
        # of a two-port macro from different leaves
        set macro [$block findInst $name]
        global_route -start_incremental
        foreach pin [macro_clock_pins $first] {
            set iterm [$macro findITerm [get_property $pin lib_pin_name]]
            set box [$iterm getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {[$macro getOrient] eq "R0"} {
                set y [expr {[ord::dbu_to_microns [$box yMin]] - 6.0}]
            } else {
                set y [expr {[ord::dbu_to_microns [$box yMax]] + 6.0}]
            }
            set net [$iterm getNet]
            set label [regsub -all {[^A-Za-z0-9]+} $name _]_[get_property $pin lib_pin_name]
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location [list $x $y] -buffer_name ${label}_delay \
                -net_name ${label}_delayed
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        incr tried

        set earliest {}
        foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
            foreach pin [macro_clock_pins $cell] {
                lappend earliest [late_arrival $pin]
            }
        }
        set earliest [tcl::mathfunc::min {*}$earliest]
        puts [format "timing_eco: clock of %s delayed from %.3f ns, earliest macro clock pin %.3f ns, latest register %.3f ns after it" \
            $name $first_time $earliest [expr {$last - $earliest}]]
    }
}

# Route the changed clock nets
if {$tried} {
    detailed_route -output_drc $reports/5_3_eco_tree_drc.rpt -verbose 1
}

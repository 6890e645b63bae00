# ECO 1, near-parallel split and line

set db [ord::get_db]
set block [ord::get_db_block]
set spares_used 0
set cells_added 0
set cells_removed 0

# Find one instance or net by its name in the routed netlist
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco1: no net $name"
    }
    return $net
}

# Name a register's net by its data pin or output
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Move a pin to a net, and drop the tie cell that it leaves without a load
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        release_tie $old
    }
    $iterm connect $net
    lappend ::eco_insts $inst
    lappend ::eco_nets $net
}

proc release_tie {net} {
    set tie ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tie [$iterm getInst]
            }
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$tie eq "" || $loads > 0} {
        lappend ::eco_nets $net
        return
    }
    set ::eco_nets [lsearch -all -inline -not -exact $::eco_nets $net]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr ::cells_removed
}

# Take the unused spare of a cell type in the decide island nearest a point. A spare has no load on its output
# and every input on a tie cell, and it leaves the island's dont_touch behind.
proc take_spare {master x y} {
    set best ""
    set best_distance 1e30
    foreach inst $::spare_cells {
        if {[[$inst getMaster] getName] ne $master || [lsearch -exact $::eco_insts $inst] >= 0} continue
        set unused 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[$iterm isOutputSignal]} {
                foreach other [$net getITerms] {
                    if {[$other isInputSignal] && [[$other getMTerm] getName] ne "SCD"} {
                        set unused 0
                    }
                }
            } elseif {[[$iterm getMTerm] getName] ni {CLK SCD SCE RESET_B}} {
                set tied 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match sg13g2_tielo* [[[$other getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
                if {!$tied} {
                    set unused 0
                }
            }
        }
        if {!$unused} continue
        set origin [$inst getLocation]
        set distance [expr {abs([lindex $origin 0] - $x) + abs([lindex $origin 1] - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        return ""
    }
    $best setDoNotTouch 0
    incr ::spares_used
    lappend ::eco_insts $best
    return $best
}

# Make a new cell at a point, oriented as the cell whose place it takes
proc add_cell {master name x y orient} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco1: could not create $name ($master)"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::cells_added
    lappend ::eco_insts $inst
    return $inst
}

# Name the net behind the buffers that repair put on a net
proc source_net {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} break
        set net [pin_net $buffer A]
    }
    return [$net getName]
}

# Give a gate's output a new net
proc drive_net {inst pin name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    if {$net eq "NULL"} {
        error "eco1: could not create net $name"
    }
    [$inst findITerm $pin] connect $net
    lappend ::eco_nets $net
    lappend ::eco_insts $inst
    return $net
}

# Find the stage-14 registers of the sine and the stage-21 pass
set straight_14 [find_inst {u_loop.u_sine.straight_14$_DFF_P_}]
set magnitude_8 [find_inst {u_loop.u_sine.magnitude_14\[8\]$_DFF_P_}]
set magnitude_9 [find_inst {u_loop.u_sine.magnitude_14\[9\]$_DFF_P_}]
set pass_both [find_inst {u_loop.u_error.pass_both$_DFF_P_}]
set pass_net [pin_net $pass_both Q]

# Find the one gate that reads the pass, the decide's accept, beside the scan path
set accept_pins {}
foreach iterm [$pass_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
        lappend accept_pins $iterm
    }
}
if {[llength $accept_pins] != 1} {
    error "eco1: the pass drives [llength $accept_pins] gates, not the accept alone"
}
set accept_gate [[lindex $accept_pins 0] getInst]
set accept_pin [[[lindex $accept_pins 0] getMTerm] getName]
puts "eco1: the pass reaches decide through [$accept_gate getName]/$accept_pin ([[$accept_gate getMaster] getName])"

# List the decide island's spares, and find its centre
set spare_cells {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
    if {[string match spare_decide_* [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend spare_cells $inst
        set origin [$inst getLocation]
        incr sum_x [lindex $origin 0]
        incr sum_y [lindex $origin 1]
    }
}
if {![llength $spare_cells]} {
    error "eco1: no spare_decide_* cells"
}
set island [list [expr {$sum_x / [llength $spare_cells]}] [expr {$sum_y / [llength $spare_cells]}]]
puts "eco1: [llength $spare_cells] spares in the decide island, centre at\
    [format {(%.1f, %.1f) um} [expr {[lindex $island 0] / 1000.0}] [expr {[lindex $island 1] / 1000.0}]]"

# Take seven spare flops for the flag of stages 15 to 21, on the decide island's clock leaf: the first nearest the
# sine, the last nearest the accept
set flags {}
for {set stage 15} {$stage <= 21} {incr stage} {
    set toward $island
    if {$stage == 15} {
        set toward [$straight_14 getLocation]
    } elseif {$stage == 21} {
        set toward [$accept_gate getLocation]
    }
    set flop [take_spare sg13g2_sdfrbpq_1 {*}$toward]
    if {$flop eq ""} {
        error "eco1: no spare flop left for the flag of stage $stage"
    }
    dict set flags $stage $flop
    puts "eco1: near_parallel\[$stage\] in [$flop getName] on [[pin_net $flop CLK] getName]"
}

# Chain the flags, each flop loading the one before it
for {set stage 16} {$stage <= 21} {incr stage} {
    connect_pin [dict get $flags $stage] D [pin_net [dict get $flags [expr {$stage - 1}]] Q]
}
foreach stage {20 21} {
    set flag_net($stage) [pin_net [dict get $flags $stage] Q]
}

# Flag a sine below 1/64, straight_14 with magnitude_14[9:8] zero, in new gates beside the stage-14 registers.
# Spares in the island would hang 1.4 mm of wire on magnitude bits that also feed the stage-15 product, which
# cost 0.85 ns of setup there by the placement estimate.
set origin [$magnitude_8 getLocation]
set low_clear [add_cell sg13g2_nor2_1 eco1_sine_low_clear {*}$origin [$magnitude_8 getOrient]]
connect_pin $low_clear A [pin_net $magnitude_9 Q]
connect_pin $low_clear B [pin_net $magnitude_8 Q]
set low_clear_net [drive_net $low_clear Y eco1_sine_low_clear]
set origin [$straight_14 getLocation]
set flag_gate [add_cell sg13g2_and2_2 eco1_near_parallel_14 {*}$origin [$straight_14 getOrient]]
connect_pin $flag_gate A $low_clear_net
connect_pin $flag_gate B [pin_net $straight_14 Q]
connect_pin [dict get $flags 15] D [drive_net $flag_gate X eco1_near_parallel_14]

# Keep the pass from the accept where the flag of stage 21 is set, in a new gate beside the accept. Spares in the
# island would add 1.4 mm of wire to the pass and cost 1.8 ns of the decide stage's reserve.
set origin [$accept_gate getLocation]
set pass_keep [add_cell sg13g2_nor2b_1 eco1_pass_kept {*}$origin [$accept_gate getOrient]]
connect_pin $pass_keep A $flag_net(21)
connect_pin $pass_keep B_N $pass_net
connect_pin $accept_gate $accept_pin [drive_net $pass_keep Y eco1_pass_kept]
puts "eco1: accept = at limit or (pass and not near_parallel\[21\]), through eco1_pass_kept"

# List the control-point bits of both sides in the stage-21 word register. Each takes its side's start point,
# the register 32 bits below it, when the flag of stage 20 is set.
set controls {}
foreach first {32 128} {
    for {set bit $first} {$bit < $first + 32} {incr bit} {
        set target [find_inst "u_loop.u_error.quads\\\[$bit\\\]\$_DFF_P_"]
        set start [find_inst "u_loop.u_error.quads\\\[[expr {$bit - 32}]\\\]\$_DFF_P_"]
        set control_net [pin_net $target D]
        set start_net [pin_net $start D]
        if {![string match {u_loop.u_error.control_quads*} [source_net $control_net]]} {
            error "eco1: quads\[$bit\] loads [source_net $control_net], not a control_quads bit"
        }
        if {![string match {u_loop.u_error.end_quads_20*} [source_net $start_net]]} {
            error "eco1: quads\[[expr {$bit - 32}]\] loads [source_net $start_net], not an end_quads_20 bit"
        }
        lappend controls [list $bit $target $control_net $start_net]
    }
}
if {[llength $controls] != 64} {
    error "eco1: found [llength $controls] control-point bits, not 64"
}

# Take the island's spare muxes for the bits nearest it
set spare_bits {}
while {1} {
    set best ""
    set best_distance 1e30
    foreach entry $controls {
        lassign $entry bit target
        if {[dict exists $spare_bits $bit]} continue
        set origin [$target getLocation]
        set distance [expr {abs([lindex $origin 0] - [lindex $island 0]) + abs([lindex $origin 1] - [lindex $island 1])}]
        if {$distance < $best_distance} {
            set best $bit
            set best_distance $distance
        }
    }
    if {$best eq ""} break
    set origin [[lindex [lsearch -index 0 -inline $controls $best] 1] getLocation]
    set mux [take_spare sg13g2_mux2_1 {*}$origin]
    if {$mux eq ""} break
    dict set spare_bits $best $mux
}
puts "eco1: [dict size $spare_bits] spare muxes for bits [dict keys $spare_bits]"

# Select each control point, a new mux beside its register where the island has none
set select_loads {}
foreach entry $controls {
    lassign $entry bit target control_net start_net
    if {[dict exists $spare_bits $bit]} {
        set mux [dict get $spare_bits $bit]
    } else {
        set origin [$target getLocation]
        set mux [add_cell sg13g2_mux2_1 "eco1_control_mux_$bit" {*}$origin [$target getOrient]]
        lappend select_loads $mux
    }
    connect_pin $mux A0 $control_net
    connect_pin $mux A1 $start_net
    set line_net [drive_net $mux X "eco1_control_emitted_$bit"]
    connect_pin $target D $line_net
}

# Buffer the select of stage 20: one buffer for each 250 um square of new muxes, and a root buffer beside the
# flop for them and the island's muxes
set root_origin [[dict get $flags 20] getLocation]
set root [add_cell sg13g2_buf_8 eco1_select_root {*}$root_origin [[dict get $flags 20] getOrient]]
connect_pin $root A $flag_net(20)
set root_net [drive_net $root X eco1_select]
dict for {bit mux} $spare_bits {
    connect_pin $mux S $root_net
}
set squares {}
foreach mux $select_loads {
    set origin [$mux getLocation]
    dict lappend squares "[expr {[lindex $origin 0] / 250000}]_[expr {[lindex $origin 1] / 250000}]" $mux
}
dict for {square muxes} $squares {
    set sum_x 0
    set sum_y 0
    foreach mux $muxes {
        set origin [$mux getLocation]
        incr sum_x [lindex $origin 0]
        incr sum_y [lindex $origin 1]
    }
    set count [llength $muxes]
    set buffer [add_cell sg13g2_buf_4 "eco1_select_$square" [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
        [[lindex $muxes 0] getOrient]]
    connect_pin $buffer A $root_net
    set buffer_net [drive_net $buffer X "eco1_select_$square"]
    foreach mux $muxes {
        connect_pin $mux S $buffer_net
    }
    puts "eco1: select buffer eco1_select_$square drives $count muxes"
}

set ::eco_insts [lsort -unique $::eco_insts]
set ::eco_nets [lsort -unique $::eco_nets]
puts "eco1: $spares_used spares used, $cells_added cells added, $cells_removed tie cells removed,\
    [llength $::eco_insts] instances and [llength $::eco_nets] nets changed"

# ECO 1, near-parallel split and line, and the midpoint normal rule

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
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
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

# Midpoint normal: keep N0 where the sine is below 1/64, the cosine positive, bitlen(|sin|) + bitlen(d) <= 15, and
# d is short or points forward. The bit length of d leaves stage 11 as a 4-bit code, the test is formed at
# stage 14, and its register joins use_start_15, the select of the stage-16 normal.

# Follow a scan path through buffers and inverters to the next scan input: a flop's, a latch's or an output gate's
proc scan_successor {net} {
    set front [list $net]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set found {}
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                    lappend found $iterm
                } elseif {([string match sg13g2_dll* $master] && $pin eq "D") ||
                          [string match scan_out_gate_* [$inst getName]]} {
                    lappend found $iterm
                } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                    lappend next [pin_net $inst X]
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend next [pin_net $inst Y]
                }
            }
        }
        if {[llength $found] > 1} {
            error "eco1: [llength $found] scan inputs behind [[lindex $front 0] getName]"
        }
        if {[llength $found]} {
            return [lindex $found 0]
        }
        set front $next
    }
    return ""
}

# Count the flops of each scan chain, and note the chain of every flop in ::scan_chain
proc chain_lengths {} {
    set block [ord::get_db_block]
    set lengths {}
    array unset ::scan_chain
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set count 0
        while 1 {
            set iterm [scan_successor $net]
            if {$iterm eq ""} {
                error "eco1: scan chain $chain stops at [$net getName]"
            }
            set inst [$iterm getInst]
            if {[string match scan_out_gate_* [$inst getName]]} break
            if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                incr count
                set ::scan_chain([$inst getName]) $chain
            }
            set net [pin_net $inst Q]
        }
        lappend lengths $count
    }
    return $lengths
}

# Give the location of the cell that drives a net
proc driver_origin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    error "eco1: nothing drives [$net getName]"
}

# Make a new gate beside the drivers of its inputs, or of the nets given in near, connect them and drive its output
# on a new net. Inputs are pairs of pin and net.
proc rule_gate {master name output inputs {near {}}} {
    if {![llength $near]} {
        foreach {pin net} $inputs {
            lappend near $net
        }
    }
    set sum_x 0
    set sum_y 0
    foreach net $near {
        lassign [driver_origin $net] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $near]
    set gate [add_cell $master $name [expr {$sum_x / $count}] [expr {$sum_y / $count}] R0]
    foreach {pin net} $inputs {
        connect_pin $gate $pin $net
    }
    return [drive_net $gate $output $name]
}

# Count the input pins on a net
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Tell whether a net is held high by a tie cell, through the buffers and inverters of its tree
proc tied_high {net} {
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_tiehi"} {
            return [expr {!$inverted}]
        }
        if {$master eq "sg13g2_tielo"} {
            return $inverted
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [pin_net $driver A]
    }
    return 0
}

# Find the nearest tie-high net with room for one more load, among the reset pins of the registers without reset
proc tie_high_near {inst} {
    if {![info exists ::tie_high_nets]} {
        set ::tie_high_nets {}
        foreach other [[ord::get_db_block] getInsts] {
            if {![string match sg13g2_sdf* [[$other getMaster] getName]] ||
                ![string match {*$_DFF_P_} [$other getName]]} continue
            set net [[$other findITerm RESET_B] getNet]
            if {$net ne "NULL" && ![dict exists $::tie_high_nets $net]} {
                dict set ::tie_high_nets $net [$other getLocation]
            }
        }
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    dict for {net origin} $::tie_high_nets {
        set distance [expr {abs([lindex $origin 0] - $x) + abs([lindex $origin 1] - $y)}]
        if {$distance < $best_distance && [net_loads $net] < $::max_loads && [tied_high $net]} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco1: no tie-high net with room near [$inst getName]"
    }
    return $best
}

# Find the scan-enable net with room nearest to a register. Every such net carries scan_en through its buffer tree,
# so a full net of the register's own can be swapped for a neighbour's.
proc scan_enable_near {anchor} {
    lassign [$anchor getLocation] x y
    set best ""
    set best_distance 1e30
    set seen {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[net_loads $net] >= $::max_loads} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] getMaster] getName]
            }
        }
        if {![string match sg13g2_buf_* $driver]} continue
        lassign [driver_origin $net] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco1: no scan-enable net with room near [$anchor getName]"
    }
    puts [format "eco1: [$anchor getName] takes scan enable [$best getName], %.1f um away" \
        [expr {$best_distance / 1000.0}]]
    return $best
}

# Make a new flop beside a register of its stage, on that register's clock leaf and scan enable, and stitch it into
# the scan chain right after that register. Its reset pin joins the nearest tie-high net with room.
set max_loads 8
proc rule_flop {name anchor data {master sg13g2_sdfrbpq_1}} {
    set clock [pin_net $anchor CLK]
    set enable [pin_net $anchor SCE]
    # The equivalence check also applies the patch to the placed database, where no tree stands yet
    if {![info exists ::env(ECO_ON_PLACED)]} {
        if {![string match clknet_* [$clock getName]]} {
            error "eco1: [$anchor getName] is clocked from [$clock getName], not a net of the clock tree"
        }
        if {[net_loads $clock] >= $::max_loads} {
            error "eco1: [$clock getName] of [$anchor getName] has no room for another load"
        }
    }
    if {[net_loads $enable] >= $::max_loads} {
        set enable [scan_enable_near $anchor]
    }
    # Find the scan input after the register, through the hold buffers that shift-mode repair may have put on the
    # way, and stitch the new flop in front of that input so that the buffers stay ahead of it
    set anchor_q [pin_net $anchor Q]
    set next [scan_successor $anchor_q]
    if {$next eq ""} {
        error "eco1: [$anchor getName] feeds no scan input"
    }
    set successor [$next getInst]
    set successor_pin [[$next getMTerm] getName]
    set scan_feed [$next getNet]
    set flop [add_cell $master $name {*}[$anchor getLocation] [$anchor getOrient]]
    connect_pin $flop CLK $clock
    connect_pin $flop RESET_B [tie_high_near $anchor]
    connect_pin $flop SCE $enable
    connect_pin $flop D $data
    connect_pin $flop SCD $scan_feed
    set net [odb::dbNet_create [ord::get_db_block] [string range $name 0 [expr {[string first {$} $name] - 1}]]]
    if {$net eq "NULL"} {
        error "eco1: could not create the output net of $name"
    }
    connect_pin $flop Q $net
    connect_pin $successor $successor_pin $net
    incr ::rule_flops
    puts "eco1: $name on [$clock getName], chain $::scan_chain([$anchor getName]) after [$anchor getName]"
    return $net
}

# Tell whether a net reaches a register pin of a name pattern within some levels of logic
proc reaches {net pattern levels} {
    set front [list $net]
    for {set level 0} {$level < $levels && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match $pattern [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
                    return 1
                }
                if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front [lsort -unique $next]
    }
    return 0
}

# Trace the chains, and count the two flops that ECO 2 stitches after control_taken and clear of the core side
set chains_start [chain_lengths]
set chains_planned $chains_start
foreach name {u_ring.u_core_side.control_taken$_DFF_PN0_ u_ring.u_core_side.clear$_DFF_PN0_} {
    find_inst $name
    set chain $scan_chain($name)
    lset chains_planned $chain [expr {[lindex $chains_planned $chain] + 1}]
}
puts "eco1: scan chains of $chains_start flops, $chains_planned with ECO 2"
set rule_flops 0

# Find the shift amount of the stage-11 scaler, the bit length of d less one, bits 0 to 4. Synthesis kept no name
# for it, so these are its nets in the routed A netlist: of the copies, those with the most setup slack (0.6 ns to
# 0.9 ns) that stay within 8 loads with the new gates. Bit 4 comes twice, to share its new loads, and the copies of
# bit 2 and the second of bit 4 are inverted. The stage-11 magnitudes must read each of them.
set shift_nets {}
foreach name {u_loop._012987_ u_loop._012964_ u_loop._012958_ u_loop._020145_ u_loop._012976_ u_loop._012941_} {
    set net [find_net $name]
    if {![reaches $net {u_loop.u_direction.magnitude_*} 12]} {
        error "eco1: $name does not reach the stage-11 magnitudes"
    }
    lappend shift_nets $net
}
lassign $shift_nets shift_0 shift_1 shift_2_n shift_3 shift_4 shift_4_n

# Saturate the shift at 15 in new gates beside its drivers. Spares of the decide island, 0.3 mm away, would put that
# much wire on nets this close to their limit.
set codes {}
foreach {bit master inputs} [list \
    0 sg13g2_or2_1 [list A $shift_0 B $shift_4] \
    1 sg13g2_or2_1 [list A $shift_1 B $shift_4] \
    2 sg13g2_nand2_1 [list A $shift_2_n B $shift_4_n] \
    3 sg13g2_nand2b_1 [list A_N $shift_3 B $shift_4_n]] {
    set output [expr {$master eq "sg13g2_or2_1" ? "X" : "Y"}]
    lappend codes [rule_gate $master eco1_length_code_$bit $output $inputs]
}

# Carry the code from stage 11 to stage 13, each flop beside a register of its stage chosen to keep the scan chains
# balanced, with room on its clock leaf and scan enable. Chains 0 and 3 have no register of these stages near the
# loop's column, and chains 1, 2 and 4 have them only near stages 11 and 12, so bits 2 and 3 stay there until stage
# 12. From there they run 1.4 mm and 1.8 mm north, on flops of size 2.
set anchors {
    11 {u_loop.u_direction.magnitude_y\[13\]$_DFF_P_} {u_loop.u_direction.magnitude_x\[13\]$_DFF_P_}
       {u_loop.gen_carry\[11\].u_record.q\[133\]$_DFF_P_} {u_loop.gen_carry\[11\].u_record.q\[132\]$_DFF_P_}
    12 {u_loop.gen_carry\[12\].u_record.q\[206\]$_DFF_P_} {u_loop.gen_carry\[12\].u_record.q\[223\]$_DFF_P_}
       {u_loop.gen_carry\[12\].u_record.q\[136\]$_DFF_P_} {u_loop.gen_carry\[12\].u_record.q\[9\]$_DFF_P_}
    13 {u_loop.u_sine.chord_term_13\[9\]$_DFF_P_} {u_loop.gen_carry\[13\].u_record.q\[172\]$_DFF_P_}
       {u_loop.u_sine.chord_term_13\[20\]$_DFF_P_} {u_loop.gen_carry\[13\].u_record.q\[162\]$_DFF_P_}
}
set registers {
    11 {u_loop.u_direction.length_code\[%d\]$_DFF_P_}
    12 {u_loop.u_normal.u_length_12.q\[%d\]$_DFF_P_}
    13 {u_loop.u_normal.u_length_13.q\[%d\]$_DFF_P_}
}
foreach {stage a0 a1 a2 a3} $anchors {
    set carried {}
    for {set bit 0} {$bit < 4} {incr bit} {
        set anchor [find_inst [set a$bit]]
        set master [expr {$stage == 12 && $bit >= 2 ? "sg13g2_sdfrbpq_2" : "sg13g2_sdfrbpq_1"}]
        lappend carried [rule_flop [format [dict get $registers $stage] $bit] $anchor [lindex $codes $bit] $master]
    }
    set codes $carried
}
lassign $codes q0 q1 q2 q3

# Find the stage-14 inputs: the sine magnitude on the data nets of its stage-14 registers, the versine, N0 and the
# signs of d from stage 13. The gates of stage 14 are new cells beside their inputs, 1.1 mm to 1.5 mm from the
# decide island.
for {set bit 0} {$bit < 10} {incr bit} {
    set m$bit [pin_net [find_inst "u_loop.u_sine.magnitude_14\\\[$bit\\\]\$_DFF_P_"] D]
}
set small [pin_net [find_inst {u_loop.u_sine.straight_14$_DFF_P_}] D]
foreach bit {14 15 16} {
    set v$bit [pin_net [find_inst "u_loop.u_sine.versine\\\[$bit\\\]\$_DFF_P_"] Q]
}
foreach {var bit} {x15 175 y13 189 y14 190 y15 191} {
    set $var [pin_net [find_inst "u_loop.gen_carry\\\[13\\\].u_record.q\\\[$bit\\\]\$_DFF_P_"] Q]
}
set negative_x [pin_net [find_inst {u_loop.u_normal.gen_carry\[13\].u_carry.q\[30\]$_DFF_P_}] Q]
set negative_y [pin_net [find_inst {u_loop.u_normal.gen_carry\[13\].u_carry.q\[31\]$_DFF_P_}] Q]

# Decode the code beside the sine logic, where each bit arrives on one wire: code 8 + k needs magnitude bits 7 down to
# 6 - k clear, and code 7 needs bit 7 clear
set late [list $m0 $m1 $m2 $m3 $m4 $m5 $m6 $m7]
set low_any [rule_gate sg13g2_or2_1 eco1_code_low_any X [list A $q1 B $q0] $late]
set at_least_1 [rule_gate sg13g2_or2_1 eco1_code_at_least_1 X [list A $q2 B $low_any] $late]
set at_least_2 [rule_gate sg13g2_or2_1 eco1_code_at_least_2 X [list A $q2 B $q1] $late]
set at_least_3 [rule_gate sg13g2_a21o_1 eco1_code_at_least_3 X [list A1 $q1 A2 $q0 B1 $q2] $late]
set at_least_5 [rule_gate sg13g2_and2_1 eco1_code_at_least_5 X [list A $q2 B $low_any] $late]
set at_least_6 [rule_gate sg13g2_and2_1 eco1_code_at_least_6 X [list A $q2 B $q1] $late]
set low_7 [rule_gate sg13g2_and2_1 eco1_code_low_7 X [list A $at_least_6 B $q0] $late]

# Test the sine against the budget in as few gates as the late magnitude bits allow, all beside their drivers
set pair_54 [rule_gate sg13g2_a22oi_1 eco1_sine_pair_54 Y [list A1 $m5 A2 $at_least_1 B1 $m4 B2 $at_least_2] $late]
set pair_32 [rule_gate sg13g2_a22oi_1 eco1_sine_pair_32 Y [list A1 $m3 A2 $at_least_3 B1 $m2 B2 $q2] $late]
set pair_10 [rule_gate sg13g2_a22oi_1 eco1_sine_pair_10 Y [list A1 $m1 A2 $at_least_5 B1 $m0 B2 $at_least_6] $late]
set low_over [rule_gate sg13g2_nand3_1 eco1_sine_low_over Y [list A $pair_54 B $pair_32 C $pair_10] $late]
set over [rule_gate sg13g2_or3_1 eco1_sine_over X [list A $low_over B $m6 C $m7] $late]
set budget [rule_gate sg13g2_a22oi_1 eco1_sine_budget Y [list A1 $q3 A2 $over B1 $low_7 B2 $m7] $late]
set clear_98 [rule_gate sg13g2_nor2_1 eco1_sine_clear_98 Y [list A $m9 B $m8]]

# Judge forward on the larger axis of N0's tangent
set long_x_high [rule_gate sg13g2_xor2_1 eco1_tangent_x_high X [list A $y15 B $y14]]
set long_x_low [rule_gate sg13g2_xor2_1 eco1_tangent_x_low X [list A $y15 B $y13]]
set along_x [rule_gate sg13g2_or2_1 eco1_tangent_along_x X [list A $long_x_high B $long_x_low]]
set back_x [rule_gate sg13g2_xor2_1 eco1_backward_x X [list A $negative_x B $y15]]
set back_y [rule_gate sg13g2_xnor2_1 eco1_backward_y Y [list A $negative_y B $x15]]
set backward [rule_gate sg13g2_mux2_1 eco1_backward X [list S $along_x A0 $back_y A1 $back_x]]

# Pass a short direction, else one that points forward and is not beyond 15 bits, where the cosine is positive,
# 1 - cos below 2^14
set long [rule_gate sg13g2_or2_1 eco1_direction_long X [list A $at_least_6 B $q3] $late]
set beyond [rule_gate sg13g2_and2_1 eco1_direction_beyond X [list A $q3 B $low_7] $late]
set direction_ok [rule_gate sg13g2_o21ai_1 eco1_direction_ok Y [list A1 $backward A2 $beyond B1 $long] $late]
set versine_low [rule_gate sg13g2_nor2_1 eco1_versine_low Y [list A $v15 B $v14]]
set cosine_positive [rule_gate sg13g2_or2_1 eco1_cosine_positive X [list A $v16 B $versine_low]]
set early_ok [rule_gate sg13g2_and2_1 eco1_early_ok X [list A $direction_ok B $cosine_positive] $late]

# Keep N0 where the sine is below 1/64 and within the budget, in a stage-14 register between the sine logic and
# use_start_15. Its output still runs 1.1 mm to the island, so the flop is of size 2.
set keep [rule_gate sg13g2_and4_1 eco1_keep_start X [list A $small B $clear_98 C $budget D $early_ok] $late]
set keep_anchor [find_inst {u_loop.gen_carry\[14\].u_record.q\[222\]$_DFF_P_}]
set keep_14 [rule_flop {u_loop.u_normal.keep_start_14$_DFF_P_} $keep_anchor $keep sg13g2_sdfrbpq_2]

# Join use_start_15 from the decide island's spares, 0.3 mm from it, where stage 15 leaves more than 4 ns of setup
# slack: use_start_15 = !(carried[14][32] nor keep_start_14)
set use_start [find_inst {u_loop.u_normal.use_start_15$_DFF_P_}]
set start_14 [pin_net [find_inst {u_loop.u_normal.gen_carry\[14\].u_carry.q\[32\]$_DFF_P_}] Q]
if {[$start_14 getName] ne [[pin_net $use_start D] getName]} {
    error "eco1: use_start_15 loads [[pin_net $use_start D] getName], not carried\[14\]\[32\]"
}
set origin [$use_start getLocation]
set join_nor [take_spare sg13g2_nor2_1 {*}$origin]
set join_inv [take_spare sg13g2_inv_1 {*}$origin]
if {$join_nor eq "" || $join_inv eq ""} {
    error "eco1: no spare nor2 and inverter left for use_start_15"
}
connect_pin $join_nor A $start_14
connect_pin $join_nor B $keep_14
connect_pin $join_inv A [drive_net $join_nor Y eco1_start_neither]
connect_pin $use_start D [drive_net $join_inv Y eco1_use_start]
puts "eco1: use_start_15 = carried\[14\]\[32\] or keep_start_14, through [$join_nor getName] and [$join_inv getName]"

# Check that the chains stay within two flops of each other once ECO 2 has added its two
set chains_after [chain_lengths]
set chains_final {}
foreach after $chains_after start $chains_start planned $chains_planned {
    lappend chains_final [expr {$after + $planned - $start}]
}
set spread [expr {[tcl::mathfunc::max {*}$chains_final] - [tcl::mathfunc::min {*}$chains_final]}]
puts "eco1: $rule_flops flops stitched, scan chains of $chains_after flops, $chains_final with ECO 2"
if {$spread > 2} {
    error "eco1: the scan chains would differ by $spread flops after ECO 2"
}

set ::eco_insts [lsort -unique $::eco_insts]
set ::eco_nets [lsort -unique $::eco_nets]
puts "eco1: $spares_used spares used, $cells_added cells added, $cells_removed tie cells removed,\
    [llength $::eco_insts] instances and [llength $::eco_nets] nets changed"

# Depth-overflow flag, netlist change

set spares_used 0
set cells_added 0
set cells_removed 0

# Find an instance by its full name, or fail
proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no instance $name"
    }
    return $inst
}

# Return the net on a pin, or fail
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco2: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# Return the instance that drives a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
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

# Follow a net back through buffers and inverters, and return the driving instance and the number of inversions
proc net_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list "" $inversions]
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return [list $driver $inversions]
        }
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        }
        set net [pin_net $driver A]
    }
    error "eco2: no root found behind [$net getName]"
}

# Note changed nets and instances for the ECO stage
proc touched {args} {
    foreach object $args {
        if {[string match *dbNet* $object]} {
            lappend ::eco_nets $object
        } else {
            lappend ::eco_insts $object
        }
    }
}

# Move a pin to another net
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        release_tie $old
    }
    $iterm connect $net
    touched $inst $net
}

# Remove a tie cell and its net once nothing loads it, else keep the net for routing again
proc release_tie {net} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]] || [net_loads $net]} {
        touched $net
        return
    }
    set ::eco_nets [lsearch -all -inline -not -exact $::eco_nets $net]
    set ::eco_insts [lsearch -all -inline -not -exact $::eco_insts $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::cells_removed
}

# Tell whether a tie cell drives a pin's net
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    return [expr {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]}]
}

# Take a free spare gate of an island: every input tied and the output open
proc take_gate {island kind} {
    for {set i 0} {$i < 8} {incr i} {
        set gate [[ord::get_db_block] findInst spare_${island}_${kind}_$i]
        if {$gate eq "NULL"} break
        set free 1
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && ![tied $iterm]} {
                set free 0
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]]} {
                set free 0
            }
        }
        if {!$free} continue
        $gate setDoNotTouch 0
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                $iterm disconnect
                release_tie $net
            }
        }
        incr ::spares_used
        return $gate
    }
    return ""
}

# Take a free spare flop of an island: data tied and the output on the scan chain alone
proc take_flop {island} {
    for {set i 0} {$i < 8} {incr i} {
        set flop [[ord::get_db_block] findInst spare_${island}_flop_$i]
        if {$flop eq "NULL"} break
        if {![tied [$flop findITerm D]]} continue
        set functional 0
        foreach iterm [[pin_net $flop Q] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" &&
                ![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                set functional 1
            }
        }
        if {$functional} continue
        $flop setDoNotTouch 0
        set net [pin_net $flop D]
        [$flop findITerm D] disconnect
        release_tie $net
        touched $flop
        incr ::spares_used
        return $flop
    }
    return ""
}

# Create a cell beside an instance, for detailed placement to legalize, in that instance's placement group
proc add_cell {master name beside} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco2: cannot create $master $name"
    }
    lassign [$beside getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set group [$beside getGroup]
    if {$group ne "NULL"} {
        $group addInst $cell
    }
    touched $cell
    incr ::cells_added
    return $cell
}

# Take a gate from an island, or add one beside an instance where the island has none left
proc gate {island kind name beside} {
    set cell [take_gate $island $kind]
    if {$cell eq ""} {
        set cell [add_cell sg13g2_${kind}_1 $name $beside]
    }
    touched $cell
    return $cell
}

# Drive a new net from a cell's output
proc drive {cell pin name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco2: cannot create net $name"
    }
    reconnect $cell $pin $net
    return $net
}

# Give a spare flop's output net the name of its register
proc name_output {flop name} {
    set net [pin_net $flop Q]
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco2: net $name exists already"
    }
    $net rename $name
    return $net
}

# Connect a reset pin to a reset net, dropping its tie
proc reset_from {flop net} {
    reconnect $flop RESET_B $net
}

# Put a new flop on the scan chain behind a neighbour, with the neighbour's scan enable
proc stitch_after {flop neighbour} {
    set q [pin_net $neighbour Q]
    set next {}
    foreach iterm [$q getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend next $iterm
        }
    }
    if {[llength $next] != 1} {
        error "eco2: [$neighbour getName] feeds [llength $next] scan inputs, not one"
    }
    set successor [[lindex $next 0] getInst]
    reconnect $successor SCD [pin_net $flop Q]
    reconnect $flop SCD $q
    reconnect $flop SCE [pin_net $neighbour SCE]
    puts "eco2: [$flop getName] stitched between [$neighbour getName] and [$successor getName]"
}

# Find the nearest flop to an instance whose reset pin has the given root, and return its reset net
proc reset_net_near {inst root} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    foreach other [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdfrbp* [[$other getMaster] getName]] || [string match spare_* [$other getName]]} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance >= $best_distance} continue
        set net [[$other findITerm RESET_B] getNet]
        if {$net eq "NULL" || [net_root $net] ne $root} continue
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} {
        error "eco2: no reset net of [[lindex $root 0] getName] near [$inst getName]"
    }
    return $best
}

# Find the next scan cell on a net, through buffers and inverters: a flop's scan input, a latch's data
# input or a scan output gate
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
            error "eco2: [llength $found] scan inputs behind [[lindex $front 0] getName]"
        }
        if {[llength $found]} {
            return [lindex $found 0]
        }
        set front $next
    }
    return ""
}

# Count the flops of each scan chain, from its scan input to its scan output gate
proc chain_lengths {} {
    set block [ord::get_db_block]
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set count 0
        while 1 {
            set iterm [scan_successor $net]
            if {$iterm eq ""} {
                error "eco2: scan chain $chain stops at [$net getName]"
            }
            set inst [$iterm getInst]
            if {[string match scan_out_gate_* [$inst getName]]} break
            if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                incr count
            }
            set net [pin_net $inst Q]
        }
        lappend lengths $count
    }
    return $lengths
}

set chains_before [chain_lengths]
puts "eco2: scan chains of $chains_before flops"

# Find the registers that the change reads
set valid [pin_net [eco_inst {u_loop.valid\[21\]$_DFF_PN0_}] Q]
set at_limit [pin_net [eco_inst {u_loop.u_dispatch.at_limit_ahead$_DFF_P_}] Q]
set room [pin_net [eco_inst {u_loop.u_dispatch.room_ahead$_DFF_P_}] Q]
set pass [pin_net [eco_inst {u_loop.u_error.pass_both$_DFF_P_}] Q]
set decide_emit [eco_inst {u_loop.u_dispatch.decide_emit$_DFF_PN0_}]
set control_taken [eco_inst {u_ring.u_core_side.control_taken$_DFF_PN0_}]
set core_clear [eco_inst {u_ring.u_core_side.clear$_DFF_PN0_}]
set snapshot_bit [eco_inst {u_ring.u_core_side.snapshot_data\[7\]$_DFF_P_}]
set clear_pending [eco_inst {u_ring.u_ring_side.clear_pending$_DFF_PN0_}]
set control_clear [eco_inst {u_ring.u_ring_side.control_clear$_DFF_P_}]
set control_launch [eco_inst {u_ring.u_ring_side.control_launch$_DFF_PN0_}]
set in_data_7 [pin_net [eco_inst {u_ring.u_ring_side.in_data\[7\]$_DFF_P_}] Q]

# Check the resets: the core side and the decide share the core reset, the pending bits the ring reset
set core_reset [net_root [pin_net $decide_emit RESET_B]]
foreach inst [list $control_taken $core_clear] {
    if {[net_root [pin_net $inst RESET_B]] ne $core_reset} {
        error "eco2: [$inst getName] is not reset from the core reset"
    }
}
set ring_reset [pin_net $clear_pending RESET_B]
puts "eco2: core reset from [[lindex $core_reset 0] getName], ring reset on [$ring_reset getName]"

# Find the control word's write strobe and start in the logic of CLEAR's pending bit, which is
# ~((~in_data[1] | ~control_write) & ~(clear_pending & ~control_start))
set control_start [pin_net $control_launch D]
set pending_gate [net_driver [pin_net $clear_pending D]]
if {$pending_gate eq "" || ![string match sg13g2_o21ai_* [[$pending_gate getMaster] getName]]} {
    error "eco2: clear_pending is not loaded by an o21ai gate"
}
set inverter [net_driver [pin_net $pending_gate A1]]
if {$inverter eq "" || ![string match sg13g2_inv_* [[$inverter getMaster] getName]] ||
    [[pin_net $inverter A] getName] ne {u_ring.u_ring_side.in_data\[1\]}} {
    error "eco2: [$pending_gate getName]/A1 is not the inverse of in_data\[1\]"
}
set write_n [pin_net $pending_gate A2]
puts "eco2: control write strobe (inverted) on [$write_n getName], control start on [$control_start getName]"

# Set the pending clear on a CONTROL write with bit 7, and hold it until the word is loaded
set pending_flop [take_flop ring]
if {$pending_flop ne ""} {
    set pending [name_output $pending_flop u_ring.u_ring_side.overflow_clear_pending]
    reset_from $pending_flop $ring_reset
} else {
    set pending_flop [add_cell sg13g2_sdfrbpq_1 {u_ring.u_ring_side.overflow_clear_pending$_DFF_PN0_} $clear_pending]
    reconnect $pending_flop CLK [pin_net $clear_pending CLK]
    reconnect $pending_flop RESET_B $ring_reset
    set pending [drive $pending_flop Q u_ring.u_ring_side.overflow_clear_pending]
    stitch_after $pending_flop $clear_pending
}

set cell [gate ring inv u_ring.u_ring_side.overflow_write_gate $clear_pending]
reconnect $cell A $write_n
set write [drive $cell Y u_ring.u_ring_side.overflow_control_write]

set cell [gate ring nand2 u_ring.u_ring_side.overflow_set_gate $clear_pending]
reconnect $cell A $in_data_7
reconnect $cell B $write
set set_n [drive $cell Y u_ring.u_ring_side.overflow_clear_set_n]

set cell [gate ring inv u_ring.u_ring_side.overflow_start_gate $clear_pending]
reconnect $cell A $control_start
set start_n [drive $cell Y u_ring.u_ring_side.overflow_control_start_n]

set cell [gate ring nand2 u_ring.u_ring_side.overflow_hold_gate $clear_pending]
reconnect $cell A $pending
reconnect $cell B $start_n
set hold_n [drive $cell Y u_ring.u_ring_side.overflow_clear_hold_n]

set cell [gate ring nand2 u_ring.u_ring_side.overflow_pending_gate $clear_pending]
reconnect $cell A $set_n
reconnect $cell B $hold_n
reconnect $pending_flop D [drive $cell Y u_ring.u_ring_side.overflow_clear_pending_next]
puts "eco2: pending clear on [$pending_flop getName]"

# Load it into the control word with RUN and CLEAR, on the word's gated clock
set word_flop [take_flop ring]
if {$word_flop ne ""} {
    set word [name_output $word_flop u_ring.u_ring_side.control_overflow_clear]
} else {
    set word_flop [add_cell sg13g2_sdfrbpq_1 {u_ring.u_ring_side.control_overflow_clear$_DFF_P_} $control_clear]
    reconnect $word_flop RESET_B [pin_net $control_clear RESET_B]
    set word [drive $word_flop Q u_ring.u_ring_side.control_overflow_clear]
    stitch_after $word_flop $control_clear
}
reconnect $word_flop CLK [pin_net $control_clear CLK]
reconnect $word_flop D $pending
puts "eco2: control word bit on [$word_flop getName], clocked from [[pin_net $control_clear CLK] getName]"

# Take it in the core with the control word, on the core's gated control clock
set taken_flop [add_cell sg13g2_sdfrbpq_1 {u_ring.u_core_side.overflow_clear$_DFF_PN0_} $core_clear]
reconnect $taken_flop CLK [pin_net $core_clear CLK]
reconnect $taken_flop RESET_B [pin_net $core_clear RESET_B]
reconnect $taken_flop D $word
set taken [drive $taken_flop Q u_ring.u_core_side.overflow_clear]
stitch_after $taken_flop $core_clear

# Flag an emit at the depth limit that failed the test, at the decide stage:
# valid_21 & at_limit_ahead & ~pass_both & room_ahead
set decide_flop [take_flop decide]
if {$decide_flop ne ""} {
    set decide [name_output $decide_flop u_loop.u_dispatch.decide_overflow]
    reset_from $decide_flop [reset_net_near $decide_flop $core_reset]
    set beside $decide_flop
} else {
    set decide_flop [add_cell sg13g2_sdfrbpq_1 {u_loop.u_dispatch.decide_overflow$_DFF_PN0_} $decide_emit]
    reconnect $decide_flop CLK [pin_net $decide_emit CLK]
    reconnect $decide_flop RESET_B [pin_net $decide_emit RESET_B]
    set decide [drive $decide_flop Q u_loop.u_dispatch.decide_overflow]
    stitch_after $decide_flop $decide_emit
    set beside $decide_emit
}

set cell [gate decide nand2 u_loop.u_dispatch.overflow_limit_gate $beside]
reconnect $cell A $valid
reconnect $cell B $at_limit
set limit_n [drive $cell Y u_loop.u_dispatch.overflow_at_limit_n]

set cell [gate decide inv u_loop.u_dispatch.overflow_fail_gate $beside]
reconnect $cell A $pass
set fail [drive $cell Y u_loop.u_dispatch.overflow_fail]

set cell [gate decide nand2 u_loop.u_dispatch.overflow_room_gate $beside]
reconnect $cell A $fail
reconnect $cell B $room
set emit_n [drive $cell Y u_loop.u_dispatch.overflow_emit_n]

set cell [gate decide nor2 u_loop.u_dispatch.overflow_decide_gate $beside]
reconnect $cell A $limit_n
reconnect $cell B $emit_n
reconnect $decide_flop D [drive $cell Y u_loop.u_dispatch.decide_overflow_next]
puts "eco2: decide register on [$decide_flop getName]"

# Hold the flag beside the core side: overflow_set | (overflow & ~(control_taken & overflow_clear))
set flag_flop [add_cell sg13g2_sdfrbpq_1 {u_ring.u_core_side.overflow$_DFF_PN0_} $control_taken]
reconnect $flag_flop CLK [pin_net $control_taken CLK]
reconnect $flag_flop RESET_B [pin_net $control_taken RESET_B]
set flag [drive $flag_flop Q u_ring.u_core_side.overflow]
stitch_after $flag_flop $control_taken

set cell [gate ring nand2 u_ring.u_core_side.overflow_clear_gate $control_taken]
reconnect $cell A [pin_net $control_taken Q]
reconnect $cell B $taken
set clear_n [drive $cell Y u_ring.u_core_side.overflow_clear_now_n]

set cell [gate ring nand2 u_ring.u_core_side.overflow_keep_gate $control_taken]
reconnect $cell A $flag
reconnect $cell B $clear_n
set keep_n [drive $cell Y u_ring.u_core_side.overflow_keep_n]

# Drive the long wire from the decide stage to the core side through a buffer beside the decide register
set cell [add_cell sg13g2_buf_4 u_loop.u_dispatch.overflow_far_buffer $decide_flop]
reconnect $cell A $decide
set decide_far [drive $cell X u_loop.u_dispatch.decide_overflow_far]

set cell [gate ring inv u_ring.u_core_side.overflow_set_gate $control_taken]
reconnect $cell A $decide_far
set raise_n [drive $cell Y u_ring.u_core_side.overflow_set_n]

set cell [gate ring nand2 u_ring.u_core_side.overflow_next_gate $control_taken]
reconnect $cell A $raise_n
reconnect $cell B $keep_n
reconnect $flag_flop D [drive $cell Y u_ring.u_core_side.overflow_next]

# Show the flag in bit 7 of the status snapshot
reconnect $snapshot_bit D $flag
puts "eco2: flag on [$flag_flop getName], read by [$snapshot_bit getName]"

set chains_after [chain_lengths]
puts "eco2: scan chains of $chains_after flops"
puts "eco2: $spares_used spares used, $cells_added cells added, $cells_removed tie cells removed,\
    [llength [lsort -unique $::eco_insts]] instances and [llength [lsort -unique $::eco_nets]] nets changed"

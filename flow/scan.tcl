# Stroker scan insertion

# Plain flops and their scan twins, which have the same pins and add SCD and SCE
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Swap every plain flop for its scan twin in place, under the same name. SCE goes to scan_en, and SCD to the flop's
# own Q until the chains are stitched, so that a flop holds its value in shift.
proc swap_scan_flops {} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master]} continue
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        if {![dict exists $connections Q]} {
            dict set connections Q [odb::dbNet_create $block "${name}_scan_q"]
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
        dict for {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $scan_en
        [$twin findITerm SCD] connect [dict get $connections Q]
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
}

# Name the clock port that reaches an instance's clock pin, through buffers, inverters and clock gates
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && $iterm ne ""} break
        }
        if {$iterm eq "NULL" || $iterm eq ""} {
            return ""
        }
    }
    return ""
}

# The instance that drives a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Follow a net back through buffers and inverters to the cell that drives it. Returns the instance, "port" for a
# net that an input port drives, or an empty string.
proc net_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Follow a flop's output forward through buffers and inverters to the pins that it loads, scan inputs aside
proc net_loads {net} {
    set loads {}
    set front [list $net]
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "X" : "Y"}]] getNet]
                } else {
                    lappend loads $iterm
                }
            }
        }
        set front $next
    }
    return $loads
}

# Put each synchronizer's stages next to each other, first stage first, so that a first stage feeds only the next
# stage in the chain too. A first stage loads, through buffers at most, from a flop of the other clock, from a tie
# cell or from an input port (a reset synchronizer).
proc scan_units {flops domain} {
    set members {}
    foreach inst $flops {
        dict set members $inst 1
    }
    set starts {}
    foreach inst $flops {
        set source [net_source [[$inst findITerm D] getNet]]
        if {$source eq ""} continue
        if {$source eq "port" || [string match sg13g2_tie* [[$source getMaster] getName]] ||
            ([dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst])} {
            dict set starts $inst 1
        }
    }
    set units {}
    set taken {}
    foreach inst $flops {
        if {[dict exists $taken $inst]} continue
        if {![dict exists $starts $inst]} continue
        set unit [list $inst]
        dict set taken $inst 1
        while {[llength $unit] < 3} {
            set loads [net_loads [[[lindex $unit end] findITerm Q] getNet]]
            if {[llength $loads] != 1} break
            set next [[lindex $loads 0] getInst]
            if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![dict exists $members $next] ||
                [dict exists $taken $next]} break
            lappend unit $next
            dict set taken $next 1
        }
        lappend units $unit
    }
    foreach inst $flops {
        if {![dict exists $taken $inst]} {
            lappend units [list $inst]
        }
    }
    return $units
}

# Order units along rows of the die, 100 um tall, west to east and back
proc order_units {units} {
    set keyed {}
    foreach unit $units {
        set box [[lindex $unit 0] getBBox]
        set band [expr {int([$box yMin] / [ord::microns_to_dbu 100])}]
        set x [expr {$band % 2 ? -[$box xMin] : [$box xMin]}]
        lappend keyed [list $band $x $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Connect a chain: its scan input port, its flops and latches in order, and its scan output port behind an AND gate
# with scan_en, which holds the port low outside shift
proc connect_chain {block index cells} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $net
    }
    foreach cell $cells {
        set input [$cell findITerm SCD]
        if {$input eq "NULL"} {
            set input [$cell findITerm D]
        }
        $input disconnect
        $input connect $net
        set net [[$cell findITerm Q] getNet]
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    lassign [[lindex $cells end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set out_port [$block findBTerm "scan_out\[$index\]"]
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $out_port connect $out_net
    [$gate findITerm X] connect $out_net
}

# Stitch the scan flops into chains balanced to a flop or two, ordered by place. The ring clock's flops head the last
# chain, joined to the core flops behind them by a lockup latch that is open while the ring clock is low.
proc stitch_scan_chains {count} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set domain {}
    set core {}
    set ring {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set source [clock_source $inst]
        dict set domain $inst $source
        switch $source {
            clk {lappend core $inst}
            ring_clk {lappend ring $inst}
            default {error "scan: [$inst getName] is clocked from '$source', neither clk nor ring_clk"}
        }
    }
    set core_units [order_units [scan_units $core $domain]]
    set ring_units [order_units [scan_units $ring $domain]]
    set total [expr {[llength $core] + [llength $ring]}]
    puts "scan: [llength $core] core and [llength $ring] ring flops into $count chains"

    # Cut the core order into chains, never inside a synchronizer, the last chain short by the ring flops
    set chains {}
    set chain {}
    set done 0
    foreach unit $core_units {
        set index [llength $chains]
        set limit [expr {($index + 1) * $total / $count}]
        if {$index < $count - 1 && [llength $chain] && $done + [llength $unit] > $limit} {
            lappend chains $chain
            set chain {}
        }
        lappend chain {*}$unit
        incr done [llength $unit]
    }
    set ring_flops [concat {*}$ring_units]

    # Join the ring flops to the core flops of the last chain by a lockup latch with its reset tied off
    set last [lindex $ring_flops end]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
    set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    [$latch findITerm Q] connect [odb::dbNet_create $block scan_lockup_q]
    lassign [$last getLocation] x y
    foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    lappend chains [concat $ring_flops [list $latch] $chain]

    # Connect every chain, and report its length in flops
    set index 0
    foreach chain $chains {
        connect_chain $block $index $chain
        puts "scan: chain $index of [llength [lsearch -all -not -exact $chain $latch]] flops"
        incr index
    }

    # Remove the tie cells and buffers that drove the scan outputs before, now without loads
    while 1 {
        set idle {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            set driver [net_driver $net]
            if {!$loads && $driver ne "" && [regexp {^sg13g2_(tie|buf_)} [[$driver getMaster] getName]]} {
                lappend idle $net $driver
            }
        }
        if {![llength $idle]} break
        foreach {net driver} $idle {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
}

# Floorplan and scan check

read_db $::env(DB_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults 0

proc fault {text} {
    global faults
    puts "check_floorplan: FAIL $text"
    incr faults
}

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

# Targets
source $::env(FLOORPLAN_PLAN)
set utilization_target $plan_utilization
set utilization_ceiling [expr {$plan_utilization + 0.06}]
set single_channel 40.0
set shared_channel 60.0
set chains 8
set pin_sides {
    seg_* left
    out_* right
    ring_* bottom
    scan_* bottom
    clk top
    rst_n top
}

# Sum the areas of cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr flops
    } elseif {[string match sg13g2_df* [$master getName]]} {
        incr plain_flops
    }
}

# Check utilization against the starting target
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "check_floorplan: core %s x %s um, cells %.0f um2, macros %.0f um2, utilization %.1f%% (target %.0f%%)" \
    [um [$core dx]] [um [$core dy]] $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
if {$utilization > $utilization_ceiling} {
    fault [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_ceiling}]]
} elseif {$utilization < $utilization_target - 0.06} {
    puts "check_floorplan: note: the outline is larger than this netlist needs; it is sized at RTL freeze"
}

# Check each macro: orientation, manufacturing grid, inside the core, fixed
puts "check_floorplan: [llength $macros] macros"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        fault "$name is turned [$inst getOrient], not R0 or MX"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fault "$name at ([um [$box xMin]], [um [$box yMin]]) is off the [um $grid] um manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is [$inst getPlacementStatus], not fixed"
    }
}

# The channel in front of a macro's pin edge: pins lie on the bottom edge, so R0 faces down and MX up
proc channel {inst depth} {
    set box [$inst getBBox]
    set reach [expr {round($depth * $::dbu)}]
    if {[$inst getOrient] eq "R0"} {
        return [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]
    }
    return [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}
}

# Check keep-outs and channels: no other macro within a pin edge's channel, 60 um where two pin edges face each
# other and 40 um elsewhere, a soft blockage over it, and no placement row under a macro
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst $macros {
    set name [$inst getName]
    set depth $single_channel
    foreach other $macros {
        if {$other ne $inst && [$other getOrient] ne [$inst getOrient] &&
            [overlaps [channel $inst $shared_channel] [channel $other $shared_channel]]} {
            set depth $shared_channel
        }
    }
    set front [channel $inst $depth]
    foreach other $macros {
        set box [$other getBBox]
        if {$other ne $inst && [overlaps $front [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            fault "$name: [$other getName] stands in its [format %.0f $depth] um pin channel"
        }
    }
    if {[lindex $front 1] < [$core yMin] || [lindex $front 3] > [$core yMax]} {
        fault "$name: its pin channel leaves the core"
    }
    set inner [channel $inst [expr {$depth / 2}]]
    if {[$inst getOrient] eq "R0"} {
        set inner [lreplace $inner 3 3 [expr {[lindex $inner 3] - round(5 * $dbu)}]]
    } else {
        set inner [lreplace $inner 1 1 [expr {[lindex $inner 1] + round(5 * $dbu)}]]
    }
    set blocked 0
    foreach box $soft {
        if {[covers $box $inner]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        fault "$name: no soft blockage covers its pin channel"
    }
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set span [$row getBBox]
        if {[overlaps [list [$span xMin] [$span yMin] [$span xMax] [$span yMax]] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            fault "$name: row [$row getName] runs under it"
            break
        }
    }
}

# Check pin sides and layers, and that clk and rst_n enter at the centre of the north edge
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {pattern expected} $pin_sides {
        if {[string match $pattern $name]} {
            set side $expected
            break
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set found [lindex [lsort -real -index 0 [list \
                [list [expr {$x - [$die xMin]}] left] [list [expr {[$die xMax] - $x}] right] \
                [list [expr {$y - [$die yMin]}] bottom] [list [expr {[$die yMax] - $y}] top]]] 0 1]
            dict incr sides "$found"
            if {$side eq ""} {
                fault "$name has no side among the targets"
            } elseif {$found ne $side} {
                fault "$name is on the $found edge, not $side"
            }
            if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 5} {
                fault "$name is on [$layer getName], above Metal5"
            }
            if {$side eq "top" && abs($x - ([$die xMin] + [$die xMax]) / 2) > 0.1 * [$die dx]} {
                fault "$name is [um [expr {abs($x - ([$die xMin] + [$die xMax]) / 2)}]] um from the centre of the north edge"
            }
        }
    }
}
puts "check_floorplan: pins by edge $sides"

# Check every signal pin against the plan's pin order: its edge, layer, rank along the edge and position
source $plan_pin_order
set ordered {}
foreach place [pin_order_places] {
    lassign $place port edge layer position
    dict set ordered $port [list $edge $layer $position]
}
set actual {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [lindex [lsort -real -index 0 [list [list [expr {$x - [$die xMin]}] west] \
        [list [expr {[$die xMax] - $x}] east] [list [expr {$y - [$die yMin]}] south] \
        [list [expr {[$die yMax] - $y}] north]]] 0 1]
    set position [expr {$edge in {west east} ? $y : $x}]
    dict set actual [$bterm getName] [list $edge [[$box getTechLayer] getName] [um $position]]
}
proc edge_ranks {pins} {
    set ranks {}
    foreach edge {west east south north} {
        set along {}
        dict for {port place} $pins {
            if {[lindex $place 0] eq $edge} {
                lappend along [list $port [lindex $place 2]]
            }
        }
        set rank 0
        foreach entry [lsort -real -index 1 $along] {
            dict set ranks [lindex $entry 0] [incr rank]
        }
    }
    return $ranks
}
set ordered_ranks [edge_ranks $ordered]
set actual_ranks [edge_ranks $actual]
set misplaced {}
dict for {port place} $actual {
    if {![dict exists $ordered $port]} {
        lappend misplaced "$port is missing from the pin order"
        continue
    }
    lassign $place edge layer position
    lassign [dict get $ordered $port] want_edge want_layer want_position
    set rank [dict get $actual_ranks $port]
    set want_rank [dict get $ordered_ranks $port]
    if {$edge ne $want_edge || $layer ne $want_layer || $rank != $want_rank || abs($position - $want_position) > 0.001} {
        lappend misplaced [format "%s is pin %d of the %s edge on %s at %.3f um, the pin order has pin %d of the %s edge on %s at %.3f um" \
            $port $rank $edge $layer $position $want_rank $want_edge $want_layer $want_position]
    }
}
dict for {port place} $ordered {
    if {![dict exists $actual $port]} {
        lappend misplaced "$port of the pin order is not a port of the design"
    }
}
puts "check_floorplan: [dict size $actual] signal pins against [dict size $ordered] in the pin order, [llength $misplaced] differ"
foreach text [lrange $misplaced 0 19] {
    fault $text
}
if {[llength $misplaced] > 20} {
    fault "[expr {[llength $misplaced] - 20}] more pins differ from the pin order"
}

# Check that signals route on Metal1 to Metal5 only
set low_name [[$tech findRoutingLayer $low] getName]
set high_name [[$tech findRoutingLayer $high] getName]
puts "check_floorplan: signals route on $low_name to $high_name"
if {$low < 1 || $high > 5} {
    fault "signal routing layers $low_name to $high_name reach beyond Metal1 to Metal5"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach {layer} [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
        if {[[$tech findLayer $layer] getRoutingLevel] > 5} {
            fault "[$net getName] is routed on $layer"
        }
    }
}

# Check the spare islands: all gates and flops present, the gates dont_touch, the flops free and on their own
# clock, and every cell near the centre of the instances it serves
set spare_reach 50.0
set spare_gates 32
set spare_islands {
    decide u_loop.*decide* clk 8
    ring u_ring.* ring_clk 4
}

proc centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

foreach {name pattern clock flop_count} $spare_islands {
    set targets {}
    set gates {}
    set spare_flops {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match $pattern $inst_name]} {
            lappend targets $inst
        } elseif {![string match spare_${name}_* $inst_name] || [string match sg13g2_tie* $master]} {
            continue
        } elseif {[string match sg13g2_sdf* $master]} {
            lappend spare_flops $inst
        } else {
            lappend gates $inst
        }
    }
    if {![llength $targets]} {
        fault "no instance matches $pattern"
        continue
    }
    if {[llength $gates] != $spare_gates || [llength $spare_flops] != $flop_count} {
        fault "$name island holds [llength $gates] gates and [llength $spare_flops] flops, not $spare_gates and $flop_count"
    }
    if {![llength $gates] && ![llength $spare_flops]} continue
    foreach inst $gates {
        if {![$inst isDoNotTouch]} {
            fault "[$inst getName] is not dont_touch"
        }
    }
    foreach inst $spare_flops {
        if {[$inst isDoNotTouch]} {
            fault "[$inst getName] is dont_touch, which stops the tree builder"
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [$net getName] ne $clock} {
            fault "[$inst getName] is not clocked from $clock"
        }
    }
    lassign [centre $targets] target_x target_y
    lassign [centre [concat $gates $spare_flops]] island_x island_y
    set farthest 0.0
    foreach inst [concat $gates $spare_flops] {
        lassign [centre [list $inst]] x y
        set farthest [expr {max($farthest, hypot($x - $target_x, $y - $target_y))}]
    }
    puts [format "check_floorplan: %s island at (%s, %s), %s um from %s at (%s, %s), farthest cell %s um" $name \
        [um $island_x] [um $island_y] [um [expr {hypot($island_x - $target_x, $island_y - $target_y)}]] $pattern \
        [um $target_x] [um $target_y] [um $farthest]]
    if {$farthest > $spare_reach * $dbu} {
        fault "$name island reaches [um $farthest] um from $pattern, over $spare_reach um"
    }
}

# Check that the ring node stands in its strip above the south edge
set ring_strip 160.0
set ring_cells 0
set ring_far 0
set core_box [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_ring.* [$inst getName]]} continue
    incr ring_cells
    if {[[$inst getBBox] yMax] - [$core_box yMin] > $ring_strip * $dbu} {
        incr ring_far
    }
}
puts "check_floorplan: $ring_cells ring node cells, $ring_far beyond $ring_strip um of the south edge"
if {!$ring_cells || $ring_far} {
    fault "the ring node has $ring_far of $ring_cells cells beyond $ring_strip um of the south edge"
}

# Check scan: every flop a scan flop, and the chains stitched and balanced
puts "check_floorplan: $flops scan flops, $plain_flops plain flops"
if {$plain_flops} {
    fault "$plain_flops flops are not scan flops"
}
# Follow a scan net through buffers, inverter pairs, delay cells and the output gates to the next scan input (a flop's SCD or the lockup latch's D),
# or to an output port
proc scan_loads {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach bterm [$net getBTerms] {
            lappend found port [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* $master])} {
                lappend found cell $inst
            } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate|and2_)} $master]} {
                lappend front [[$inst findITerm X] getNet]
            } elseif {[$iterm isInputSignal] && [string match sg13g2_inv_* $master]} {
                lappend front [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set lengths {}
for {set index 0} {$index < $chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fault "scan_in\[$index\] drives nothing"
        continue
    }
    set net [$port getNet]
    set length 0
    set seen {}
    while 1 {
        set next ""
        set ends {}
        foreach {kind object} [scan_loads $net] {
            if {$kind eq "cell" && ![dict exists $seen $object]} {
                set next $object
            } elseif {$kind eq "port"} {
                lappend ends $object
            }
        }
        if {$next eq ""} break
        dict set seen $next 1
        if {[string match sg13g2_sdf* [[$next getMaster] getName]]} {
            incr length
        }
        set net [[$next findITerm Q] getNet]
    }
    if {"scan_out\[$index\]" ni $ends} {
        fault "chain $index ends after $length flops at '$ends', not at scan_out\[$index\]"
    }
    lappend lengths $length
}
puts "check_floorplan: chain lengths $lengths"
if {[llength $lengths] == $chains} {
    set total [tcl::mathop::+ {*}$lengths]
    if {$total != $flops} {
        fault "the chains hold $total of $flops scan flops"
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 2} {
        fault "chain lengths differ by $spread flops"
    }
}

if {$faults} {
    error "check_floorplan: $faults faults"
}
puts "check_floorplan: PASS"

# Stroker floorplan

source flow/setup.tcl

# Read the outline, macro columns, ring strip, pin order and density of this outline
source $::env(FLOORPLAN_PLAN)
set site 0.48
set row 3.78
set core_width [expr {$plan_core_sites * $site}]
set core_height [expr {$plan_core_rows * $row}]

# Leave the plan's margin between die and core for the pins
set margin_x [expr {$plan_margin_sites * $site}]
set margin_y [expr {$plan_margin_rows * $row}]
set core_x0 $margin_x
set core_y0 $margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

# Lay tracks on the cells' grid, 0.48 um across and 0.42 um up, and the platform's on TopMetal1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Name the interface that a macro serves: the first top port that is reached from its pins through up to four
# cells, on nets of at most 32 pins, so that clocks, resets and enables are not followed
proc served_interface {inst} {
    set seen [dict create $inst 1]
    set front [list $inst]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
                foreach bterm [$net getBTerms] {
                    return [lindex [split [$bterm getName] _] 0]
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {![dict exists $seen $neighbour]} {
                        dict set seen $neighbour 1
                        lappend next $neighbour
                    }
                }
            }
        }
        set front $next
    }
    return ""
}

# Find the macros by master, in bank order, and part the two-port ones by the interface they serve
set block [ord::get_db_block]
set intake_macros {}
set output_macros {}
set stack_macros {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
    }
}
foreach pair [lsort -dictionary -index 0 $macros] {
    set inst [lindex $pair 1]
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_2P_256x32_c2_bm_bist {
            switch [served_interface $inst] {
                seg {lappend intake_macros $inst}
                out {lappend output_macros $inst}
                default {error "floorplan: [$inst getName] serves neither the intake nor the output link"}
            }
        }
        RM_IHPSG13_1P_256x64_c2_bm_bist {
            lappend stack_macros $inst
        }
    }
}
# Channels in front of the pin edges, and the gap between two macro backs, in whole rows
set shared_channel [expr {16 * $row}]
set single_channel [expr {11 * $row}]
set back_gap [expr {2 * $row}]

# Stack a column of macros from the bottom. Pins lie on the bottom edge, so MX faces them up and R0 down: each MX
# macro faces the R0 macro above it across a shared channel, and a last MX macro faces a single channel above it.
# Returns the soft blockages that cover the channels.
proc place_column {macros x y} {
    global row shared_channel single_channel back_gap core_x0 core_y0
    set channels {}
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        set inst [lindex $macros $i]
        set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
        set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
        set orient [expr {$i % 2 ? "R0" : "MX"}]
        place_macro -macro_name [$inst getName] -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] \
            -orientation $orient -exact
        set top [expr {$y + $height}]
        if {$orient eq "MX"} {
            set gap [expr {$i == $count - 1 ? $single_channel : $shared_channel}]
            lappend channels [list $x $top [expr {$x + $width}] [expr {$top + $gap}]]
        } else {
            set gap $back_gap
        }
        set y [expr {ceil(($top + $gap) / $row - 1e-6) * $row}]
    }
    return $channels
}

# Measure a column's height with the same steps, to centre it
proc column_height {macros} {
    global row shared_channel single_channel back_gap
    set y 0.0
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        set height [expr {[[[lindex $macros $i] getMaster] getHeight] / 1000.0}]
        set top [expr {$y + $height}]
        if {$i % 2} {
            set gap $back_gap
        } else {
            set gap [expr {$i == $count - 1 ? $single_channel : $shared_channel}]
        }
        set y [expr {ceil(($top + $gap) / $row - 1e-6) * $row}]
    }
    return $y
}

# Stack a column of macros that each face a channel of their own below them, for macros whose pins carry a whole
# word in every cycle. Returns the soft blockages that cover the channels.
proc place_column_apart {macros x y} {
    global row shared_channel core_x0 core_y0
    set channels {}
    foreach inst $macros {
        set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
        set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
        lappend channels [list $x $y [expr {$x + $width}] [expr {$y + $shared_channel}]]
        set y [expr {$y + $shared_channel}]
        place_macro -macro_name [$inst getName] -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] \
            -orientation R0 -exact
        set y [expr {ceil(($y + $height) / $row - 1e-6) * $row}]
    }
    return $channels
}

# Find a column's west edge and foot from the plan. West and east give the strip between the core's edge and the
# column, centre centres it; middle centres it in height with an offset north, top and bottom give the gap to the
# core's edge, and below_centre the gap from the column's top down to the core's centre.
proc column_origin {name macros height} {
    global plan_columns core_width core_height site row
    lassign [dict get $plan_columns $name] x_rule x_value y_rule y_value
    set width [expr {[[[lindex $macros 0] getMaster] getWidth] / 1000.0}]
    switch $x_rule {
        west {set x [expr {ceil($x_value / $site) * $site}]}
        east {set x [expr {floor(($core_width - $x_value - $width) / $site) * $site}]}
        centre {set x [expr {round(($core_width - $width) / 2 / $site) * $site}]}
        default {error "floorplan: column $name has no x rule '$x_rule'"}
    }
    switch $y_rule {
        middle {set y [expr {round((($core_height - $height) / 2 + $y_value) / $row) * $row}]}
        top {set y [expr {floor(($core_height - $y_value - $height) / $row + 1e-6) * $row}]}
        bottom {set y [expr {ceil($y_value / $row - 1e-6) * $row}]}
        below_centre {set y [expr {round(($core_height / 2 - $y_value - $height) / $row) * $row}]}
        default {error "floorplan: column $name has no y rule '$y_rule'"}
    }
    return [list $x $y]
}

# Place the intake and output columns, whose macros alternate their flips across shared channels
set channels {}
lassign [column_origin intake $intake_macros [column_height $intake_macros]] intake_x intake_y
lappend channels {*}[place_column $intake_macros $intake_x $intake_y]
lassign [column_origin output $output_macros [column_height $output_macros]] output_x output_y
lappend channels {*}[place_column $output_macros $output_x $output_y]

# Place the stack column. All four macros are read or written as one word in every cycle, so two of them facing one
# channel overflowed its mouths (run g1): each faces its own.
set stack_macro_height [expr {[[[lindex $stack_macros 0] getMaster] getHeight] / 1000.0}]
set stack_height [expr {[llength $stack_macros] * (ceil(($stack_macro_height + $shared_channel) / $row) * $row)}]
lassign [column_origin stack $stack_macros $stack_height] stack_x stack_y
lappend channels {*}[place_column_apart $stack_macros $stack_x $stack_y]

# Fix the macros and report where they stand
foreach inst [concat $intake_macros $output_macros $stack_macros] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-48s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# Cut the rows under the macros, with one row and ten sites of keep-out around each
cut_rows -halo_width_x [expr {10 * $site}] -halo_width_y $row

# Cover the channels with soft blockages, so that only the logic at the macro pins and buffers go there
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu [expr {$core_x0 + $x0}]] [ord::microns_to_dbu [expr {$core_y0 + $y0}]] \
        [ord::microns_to_dbu [expr {$core_x0 + $x1}]] [ord::microns_to_dbu [expr {$core_y0 + $y1}]]]
    $blockage setSoft
}
puts "floorplan: [llength $channels] channels under soft blockages"

# Keep cells out of the plan's empty regions, in core coordinates, whose rows lead nowhere but the routes through them
foreach region $plan_empty_regions {
    lassign $region x0 y0 x1 y1
    odb::dbBlockage_create $block \
        [ord::microns_to_dbu [expr {$core_x0 + $x0}]] [ord::microns_to_dbu [expr {$core_y0 + $y0}]] \
        [ord::microns_to_dbu [expr {$core_x0 + $x1}]] [ord::microns_to_dbu [expr {$core_y0 + $y1}]]
}
puts "floorplan: [llength $plan_empty_regions] empty regions under placement blockages"

# Spare-cell islands are placed after global placement, once the decide stage and the ring node have a place

# Place every signal pin where the plan's pin order file puts it, on the die edge and at the pin placer's size. The
# west and east positions face the intake and output macro columns, so they must move with the columns.
source $plan_pin_order
set pin_width 0.2
set pin_length 0.72
set placed {}
set last_position {}
foreach place [pin_order_places] {
    lassign $place port edge layer position
    if {[$block findBTerm $port] eq "NULL"} {
        error "floorplan: the pin order names $port, which the netlist lacks"
    }
    if {[dict exists $placed $port]} {
        error "floorplan: the pin order places $port twice"
    }
    if {[dict exists $last_position $edge] && $position <= [dict get $last_position $edge]} {
        error "floorplan: $port at $position um does not follow the pin before it on the $edge edge"
    }
    switch $edge {
        west {
            set location [list [expr {$pin_length / 2}] $position]
            set size [list $pin_length $pin_width]
        }
        east {
            set location [list [expr {$die_width - $pin_length / 2}] $position]
            set size [list $pin_length $pin_width]
        }
        south {
            set location [list $position [expr {$pin_length / 2}]]
            set size [list $pin_width $pin_length]
        }
        north {
            set location [list $position [expr {$die_height - $pin_length / 2}]]
            set size [list $pin_width $pin_length]
        }
        default {
            error "floorplan: $port is on an edge named '$edge'"
        }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    dict set placed $port 1
    dict set last_position $edge $position
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
        error "floorplan: [$bterm getName] is missing from the pin order"
    }
}
puts "floorplan: [dict size $placed] pins placed from the pin order"

# Swap the flops for scan flops, ahead of the power grid
source flow/scan.tcl
swap_scan_flops

# Keep the ring node, scan flops included, in a strip of rows above the ring pins, so that its port registers stand
# next to them. The placer otherwise pulls it 2 mm north towards the context table, which its control word feeds
# under a one-period bound alone.
lassign $plan_ring_strip ring_west ring_east ring_rows
set ring_box [list [expr {$core_x0 + $ring_west * $core_width}] [expr {$core_y0}] \
    [expr {$core_x0 + $ring_east * $core_width}] [expr {$core_y0 + $ring_rows * $row}]]
set ring_region [odb::dbRegion_create $block ring_node]
odb::dbBox_create $ring_region {*}[lmap value $ring_box {ord::microns_to_dbu $value}]
$ring_region setRegionType INCLUSIVE
set ring_group [odb::dbGroup_create $ring_region ring_node]
set ring_count 0
foreach inst [$block getInsts] {
    if {[string match u_ring.* [$inst getName]]} {
        $ring_group addInst $inst
        incr ring_count
    }
}
puts [format "floorplan: %d ring node cells kept in %.0f x %.0f um above the ring pins" $ring_count \
    [expr {[lindex $ring_box 2] - [lindex $ring_box 0]}] [expr {[lindex $ring_box 3] - [lindex $ring_box 1]}]]

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

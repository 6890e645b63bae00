# Placed layout figures

read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the standard-cell and macro areas, fill and taps left out
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match sg13g2_fill* [$master getName]] && \
              ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Measure the rows that cells may take: every row, less the soft blockages over the channels
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set channel_area 0.0
set empty_area 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
    if {[$blockage isSoft]} {
        set channel_area [expr {$channel_area + $area}]
    } else {
        set empty_area [expr {$empty_area + $area}]
    }
}

# Sum the half perimeters of the signal nets
set hpwl 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    incr hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Report
set die [$block getDieArea]
puts [format "layout_figures: die %.2f x %.2f um, %.0f um2" [expr {double([$die dx]) / $dbu}] \
    [expr {double([$die dy]) / $dbu}] [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
puts [format "layout_figures: %d cells, %.0f um2; macros %.0f um2" $cell_count $cell_area $macro_area]
puts [format "layout_figures: rows %.0f um2, channels %.0f um2, empty regions %.0f um2, placed density %.1f%% of the rest" \
    $row_area $channel_area $empty_area [expr {100.0 * $cell_area / ($row_area - $channel_area - $empty_area)}]]
puts [format "layout_figures: signal HPWL %.3f m" [expr {double($hpwl) / $dbu / 1e6}]]

# Starting utilization

read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set the targets, and limits that the environment may override
proc limit {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}
source $::env(FLOORPLAN_PLAN)
set utilization_target $plan_utilization
set utilization_min [limit UTILIZATION_MIN [expr {$plan_utilization - 0.02}]]
set utilization_max [limit UTILIZATION_MAX [expr {$plan_utilization + 0.02}]]
set aspect_target 1.3
set aspect_min [limit ASPECT_MIN 1.25]
set aspect_max [limit ASPECT_MAX 1.35]

set faults 0
set lines {}
proc say {text} {
    lappend ::lines $text
    puts "utilization: $text"
}
proc check {passed text} {
    if {!$passed} {
        incr ::faults
    }
    say "[expr {$passed ? "PASS" : "FAIL"}] $text"
}

# Sum the cell and macro areas, leaving out physical-only cells
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set physical_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } elseif {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL} ||
              [string match ENDCAP* [$master getType]] || [string match *decap* [$master getName]]} {
        incr physical_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
if {!$cell_count || !$macro_count} {
    incr faults
    say "FAIL the database holds $cell_count cells and $macro_count macros"
}

# Measure the core and the site
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set rows [$block getRows]
if {![llength $rows]} {
    error "utilization: the database has no rows; give it a floorplan"
}
set site [[lindex $rows 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

say [format "  %-16s %8s %14s" "" count "area um2"]
say [format "  %-16s %8d %14.0f" "standard cells" $cell_count $cell_area]
say [format "  %-16s %8d %14.0f" macros $macro_count $macro_area]
say [format "  %-16s %8d %14s" "left out" $physical_count "fill, tap, decap, antenna"]
say [format "  %-16s %8s %14.0f  %.2f x %.2f um, %d sites x %d rows" core "" $core_area $core_width $core_height \
    [expr {round($core_width / $site_width)}] [expr {round($core_height / $row_height)}]]

# Check the utilization and the aspect ratio
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] [format \
    "starting utilization %.2f%%, %+.2f points from the %.0f%% target, limits %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * ($utilization - $utilization_target)}] [expr {100 * $utilization_target}] [expr {100 * $utilization_min}] \
    [expr {100 * $utilization_max}]]
set aspect [expr {$core_width / $core_height}]
check [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] [format \
    "aspect ratio %.3f (width over height), target %.2f, limits %.2f to %.2f" $aspect $aspect_target $aspect_min $aspect_max]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
check [expr {$die_area <= $plan_die_area_max}] [format "die area %.0f um2, %.2f x %.2f um, limit %.0f um2" $die_area \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $plan_die_area_max]

# Derive the outline that the targets give for this netlist, in whole sites and rows
set outline_area [expr {($cell_area + $macro_area) / $utilization_target}]
set sites [expr {round(sqrt($outline_area * $aspect_target) / $site_width)}]
set outline_rows [expr {round(sqrt($outline_area / $aspect_target) / $row_height)}]
set outline_width [expr {$sites * $site_width}]
set outline_height [expr {$outline_rows * $row_height}]
say [format "INFO outline at %.0f%% and %.2f: %d sites x %d rows, core %.2f x %.2f um, giving %.2f%% and %.3f" \
    [expr {100 * $utilization_target}] $aspect_target $sites $outline_rows $outline_width $outline_height \
    [expr {100 * ($cell_area + $macro_area) / ($outline_width * $outline_height)}] [expr {$outline_width / $outline_height}]]

# Write the report
set report [open $::env(UTILIZATION_REPORT) w]
puts $report [join $lines \n]
close $report

if {$faults} {
    error "utilization: $faults faults"
}
puts "utilization: PASS"

# Stroker clock trees

source flow/setup.tcl
set reports $::env(REPORTS_DIR)
set db [ord::get_db]
set block [ord::get_db_block]
set clock_buffer sg13g2_buf_16

# Find the die centre and the clock pin
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMin]
set core [$block getCoreArea]

# Collect the macro outlines, widened by 20 um, where no clock buffer may stand
set keepouts {}
set widen [ord::microns_to_dbu 20]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $widen}] [expr {[$box yMin] - $widen}] \
            [expr {[$box xMax] + $widen}] [expr {[$box yMax] + $widen}]]
    }
}
proc is_free {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}
if {![is_free $centre_x $centre_y]} {
    error "cts: the die centre lies on a macro, so the H-tree has no root"
}

# Add a clock buffer at a place, driven by a net, and return the net that it drives, named apart from the cell so
# that netlist readers keep both. Detailed placement legalizes it later.
proc add_clock_buffer {name x y input} {
    global db block clock_buffer core
    set inst [odb::dbInst_create $block [$db findMaster $clock_buffer] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block [regsub {^clk_} $name clknet_]]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $output
}

# Split each clock gate that drives more than 64 registers, or registers spread wider than 300 um, into copies that
# each drive one local group. A gate of a wide bank otherwise sits far up the tree with a deep subtree behind it,
# and the builder pads every other branch to match, which put the insertion over 3.0 ns (run c2).
proc split_group {iterms limit span} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $limit && $width <= $span && $height <= $span} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_group [lrange $sorted $half end] $limit $span]]
}

set clones 0
set split 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not -exact [$gated getITerms] [$gate findITerm GCLK]]
    set groups [split_group $loads 64 [ord::microns_to_dbu 300]]
    if {[llength $groups] < 2} continue
    incr split
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $block "[$gated getName]_clone_$index"]
        $output setSigType CLOCK
        [$clone findITerm GCLK] connect $output
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            $iterm connect $output
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $clone setPlacementStatus PLACED
        incr clones
    }
    # Move the original gate to the middle of the group it keeps
    set sum_x 0
    set sum_y 0
    foreach iterm [lindex $groups 0] {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength [lindex $groups 0]]}] [expr {$sum_y / [llength [lindex $groups 0]]}]
}
puts "cts: $split clock gates split into $clones more copies"

# Take the sinks off the clock port's net before the trunk is built
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}

# Build the trunk from the north pin down to the die centre, with a buffer every 1200 um at most
set trunk_nets {}
set length [expr {$pin_y - $centre_y}]
set steps [expr {int(ceil(double($length) / [ord::microns_to_dbu 1200]))}]
set net $clock_net
for {set i 0} {$i < $steps} {incr i} {
    set y [expr {$pin_y - [ord::microns_to_dbu 10] - $i * ($length - [ord::microns_to_dbu 10]) / $steps}]
    set net [add_clock_buffer clk_trunk_$i $pin_x $y $net]
    lappend trunk_nets $net
}
set net [add_clock_buffer clk_trunk_centre $centre_x $centre_y $net]
lappend trunk_nets $net

# Find the widest H whose arms and taps stand clear of the macros, starting from a quarter of the die each way
set span_x [expr {[$die xMax] - [$die xMin]}]
set span_y [expr {[$die yMax] - [$die yMin]}]
set step [ord::microns_to_dbu 10]
set arm_x 0
for {set dx [expr {$span_x / 4}]} {$dx > $span_x / 8 && !$arm_x} {incr dx -$step} {
    for {set dy [expr {$span_y / 4}]} {$dy > $span_y / 8} {incr dy -$step} {
        set clear 1
        foreach side {-1 1} {
            foreach point {0 -1 1} {
                set y [expr {$centre_y + $point * $dy}]
                if {![is_free [expr {$centre_x + $side * $dx}] $y]} {
                    set clear 0
                }
            }
        }
        if {$clear} {
            set arm_x $dx
            set arm_y $dy
            break
        }
    }
}
if {!$arm_x} {
    error "cts: no H-tree clears the macros"
}
puts [format "cts: trunk of %d buffers over %.0f um, H-tree arms %.0f um across and %.0f um up and down" $steps \
    [ord::dbu_to_microns $length] [ord::dbu_to_microns $arm_x] [ord::dbu_to_microns $arm_y]]

# Build the H: a bar buffer on each side of the centre, and a tap above and below each bar buffer
set tap_nets {}
foreach {side sign} {west -1 east 1} {
    set x [expr {$centre_x + $sign * $arm_x}]
    set bar [add_clock_buffer clk_h_$side $x $centre_y $net]
    lappend trunk_nets $bar
    foreach {half dir} {north 1 south -1} {
        set tap [add_clock_buffer clk_tap_${half}_$side $x [expr {$centre_y + $dir * $arm_y}] $bar]
        dict set tap_nets ${half}_$side $tap
    }
}

# Hang every sink on the tap of its quadrant
set counts [dict create]
foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set quadrant [expr {$y >= $centre_y ? "north" : "south"}]_[expr {$x >= $centre_x ? "east" : "west"}]
    $iterm connect [dict get $tap_nets $quadrant]
    dict incr counts $quadrant
}
dict for {quadrant count} $counts {
    puts "cts: $count sinks on the $quadrant tap"
}

# Keep the trunk and the H as built through the repairs to come
set_dont_touch [get_cells {clk_trunk_* clk_h_* clk_tap_*}]

# Route the trunk and the H at double width and spacing on Metal4 and Metal5, upright legs on Metal4 and the rest on
# Metal5. The lower layers keep their own rule, so that the ways into the buffers' pins need no tapers.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
hook_route_layers [lmap net $trunk_nets {$net getName}] Metal4-Metal5

# Legalize the clock buffers and gate copies
detailed_placement

# Build the trees below the taps, through the clock gates, and the ring clock's tree from the south. Leaves hold at
# most eight sinks for the library's fanout limit, and skew is bounded so that the builder does not spend it on timing.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.4
detailed_placement
report_clock_skew -digits 3 > $reports/4_cts_skew.rpt
report_clock_latency -digits 3 >> $reports/4_cts_skew.rpt

# Read the constraints again behind the tree, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_flow_margins
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners. The SRAM inputs need 0.85 to 1.4 ns of hold at the slow corner, and the
# flow's 0.1 ns hold margin at the macro clock pins (apply_flow_margins) keeps a margin there for the routed wires.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.0
detailed_placement
check_placement -verbose
global_connect

# Report slack and the tree
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/4_cts_slack.rpt
report_worst_slack -min -digits 3 >> $reports/4_cts_slack.rpt
report_tns -digits 3 >> $reports/4_cts_slack.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $reports/4_cts_slack.rpt
report_checks -path_delay min -digits 3 > $reports/4_cts_worst_hold.rpt
puts [format "cts: worst setup slack %.3f ns, worst hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

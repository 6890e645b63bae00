# Stroker functional ECO

# This stage works on the routed database of the stepping before it. The patch script named by ECO_PATCH makes the
# netlist change from the spare-cell islands first, at most 300 cells; macros, pins, grid and clock tree stay as
# they are.
source flow/setup.tcl
set reports $::env(REPORTS_DIR)
set eco_stage $::env(ECO_STAGE)
set block [ord::get_db_block]

# Read the constraints again behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_flow_margins
set_propagated_clock [all_clocks]
puts [format "$eco_stage: worst setup slack %.3f ns, worst hold slack %.3f ns before the change (estimated wires)" \
    [worst_slack -max] [worst_slack -min]]

# Count the cells without fillers
proc count_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set start_cells [count_cells $block]

# Take the fillers out, then hold every placed cell of the start database where it is
remove_fillers
set frozen {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend frozen [$inst getName]
    }
}

# Make the netlist change between the incremental global routes
global_route -start_incremental
set ::eco_insts {}
set ::eco_nets {}
source $::env(ECO_PATCH)

# Legalize only the new cells: the patch leaves them PLACED beside their pins, and every frozen cell that is left,
# spares included, is LOCKED again
foreach name $frozen {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus LOCKED
    }
}
set added 0
foreach inst [lsort -unique $::eco_insts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        incr added
    }
}
detailed_placement
check_placement -verbose
puts "$eco_stage: $added cells to legalize, [llength [lsort -unique $::eco_nets]] nets changed"

# Drop the wires of every changed net, so that both routers route it again from its new pins
set rerouted 0
foreach net [lsort -unique $::eco_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental
puts "$eco_stage: $rerouted wires removed for routing again"

# Route the changed nets, with fillers back in the rows first
foreach name $frozen {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $reports/${eco_stage}_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/${eco_stage}_antenna.rpt]
global_connect

estimate_parasitics -global_routing
puts [format "$eco_stage: worst setup slack %.3f ns, worst hold slack %.3f ns, %d antenna violations, %d cells before, %d after, without fillers" \
    [worst_slack -max] [worst_slack -min] $antennas $start_cells [count_cells $block]]

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

# Stroker timing ECO on the routed design

source flow/setup.tcl
set reports $::env(REPORTS_DIR)
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Read the constraints again behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
apply_flow_margins
set_propagated_clock [all_clocks]

remove_fillers

# Where the stepping asks, put every logic load of an input port's net behind the port's buffer, since the port must
# meet a buffer before any logic. The tree stage's repair had joined a reset synchronizer's first stage to ring_rst_n
# beside its buffer on D (run r13). Clock and scan ports and antenna diodes are left where they are.
set port_loads 0
set ports {}
if {[info exists ::env(PORT_BUFFER_LOADS)] && $::env(PORT_BUFFER_LOADS)} {
    set ports [[ord::get_db_block] getBTerms]
}
foreach bterm $ports {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[string match scan_* [$bterm getName]]} continue
    set buffers {}
    set others {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] && [[$iterm getMTerm] getName] eq "A"} {
            lappend buffers $iterm
        } elseif {![string match sg13g2_antenna* $master]} {
            lappend others $iterm
        }
    }
    if {[llength $buffers] != 1 || ![llength $others]} continue
    set buffered [[[[lindex $buffers 0] getInst] findITerm X] getNet]
    global_route -start_incremental
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $buffered
        puts "timing_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved behind the buffer of [$bterm getName]"
        incr port_loads
    }
    foreach changed [list $net $buffered] {
        if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
        }
    }
    global_route -end_incremental
}
if {$port_loads} {
    detailed_route -output_drc $reports/5_3_eco_port_drc.rpt -verbose 1
}

# Move the clock pins of late gated branches up the tree. The ECO stages leave this out, since they keep the tree.
if {[info exists ::env(CLOCK_LATE_BUDGET)]} {
    source flow/late_branches.tcl
}

# Time the routed wires with the kit's nominal extraction rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
puts [format "timing_eco: worst setup slack %.3f ns, worst hold slack %.3f ns before repair" [worst_slack -max] \
    [worst_slack -min]]

# Repair on the extracted wires and route the changed nets again. Sign-off reads the slow corner with 12% more
# capacitance than the nominal rules give, which cost 0.22 ns on an SRAM read path (run r3), so setup is repaired to
# a margin of 0.25 ns.
hook_repair_routed $rules 0.25 0.0

# Fill the rows again and join the new cells' supply pins
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/5_3_eco_antenna.rpt]
puts [format "timing_eco: worst setup slack %.3f ns, worst hold slack %.3f ns, %d antenna violations" \
    [worst_slack -max] [worst_slack -min] $antennas]

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

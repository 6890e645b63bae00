# Stroker layout setup

set_thread_count $::env(THREADS)

# Read the previous stage's database, or the technology, cells and macros for the first stage
if {[info exists ::env(DB_IN)]} {
    read_db $::env(DB_IN)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

# Read the slow and fast corners, macros with their cells
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Read and link the synthesized netlist for the first stage
if {![info exists ::env(DB_IN)]} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

# Read the functional constraints
read_sdc $::env(SDC_FILE)

# Time the decide-stage and control-point select registers with 1.0 ns more setup uncertainty, so that repair keeps that much slack there for the
# near-parallel ECO's gates, and the SRAM clock pins with 0.1 ns more hold uncertainty, so that hold repair leaves a
# margin at the macro inputs. Both margins are the flow's own and stay out of the sign-off constraints.
proc apply_flow_margins {} {
    global reserved_clock_pins reserved_data_pins
    set reserved {}
    foreach cell [all_registers -cells -edge_triggered] {
        foreach pattern $::env(RESERVE_PATTERN) {
            if {[string match $pattern [get_full_name $cell]]} {
                lappend reserved $cell
                break
            }
        }
    }
    set reserved_clock_pins [get_pins -of_objects $reserved -filter "is_clock == 1"]
    set reserved_data_pins [get_pins -of_objects $reserved -filter "full_name =~ */D"]
    set macro_clock_pins {}
    foreach cell [get_cells *] {
        if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
            lappend macro_clock_pins {*}[get_pins -of_objects $cell -filter "full_name =~ */A_CLK || full_name =~ */B_CLK"]
        }
    }
    if {[llength $reserved_clock_pins]} {
        set_clock_uncertainty -setup [expr {0.2 + $::env(RESERVE_NS)}] $reserved_clock_pins
    }
    if {[llength $macro_clock_pins]} {
        set_clock_uncertainty -hold 0.15 $macro_clock_pins
    }
    puts "setup: [llength $reserved] registers reserved by $::env(RESERVE_PATTERN), [llength $macro_clock_pins] macro clock pins"
}
apply_flow_margins

# Set wire resistance and capacitance
source $::env(PLATFORM_DIR)/setRC.tcl

# Keep the clock gate, latches, probes and the double-drive reset flop out of sizing and repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}

# Read the router's own settings and steps, kept apart from the flow
source $::env(PNR_HOOKS)
hook_optimization_settings

# Route signals on Metal2 to Metal5, below the grid's TopMetal1, once the floorplan has laid the tracks
if {[info exists ::env(DB_IN)]} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Stroker synthesis

set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, standard cells first so that they set the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Read the design
set rtl_options [list -top $top]
foreach dir $::env(SYNTH_INCLUDES) {
    lappend rtl_options -include $dir
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# Keep the units apart so that cells can be counted by unit
set_keep_hierarchy {*}$::env(SYNTH_UNITS)

# Keep every register under its own name and polarity, and every macro
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Constrain at the functional clock from the first run
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Reserve slack at the decide stage for the near-parallel ECO
set reserved [get_cells -hierarchical $::env(SYNTH_RESERVE_PATTERN)]
puts "synth: [llength $reserved] registers reserved by $::env(SYNTH_RESERVE_PATTERN)"
if {[llength $reserved]} {
    set_path_margin $::env(SYNTH_RESERVE_NS) -to $reserved
}

# Build the netlist
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cell_usage.rpt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$top.synth.v
write_netlist $out/$top.hier.v

# Count cells by unit from the usage report
set cells {}
set module ""
set usage [open $out/cell_usage.rpt]
while {[gets $usage line] >= 0} {
    if {[regexp {^=== (.+) ===} $line -> module]} {
        dict set cells $module {cells 0 area 0 flops 0 gates 0 buffers 0 macros 0}
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area cell] && $cell ne "cells"} {
        if {[string match RM_* $cell]} {
            dict set cells $module macros [expr {[dict get $cells $module macros] + $count}]
            continue
        }
        dict set cells $module cells [expr {[dict get $cells $module cells] + $count}]
        dict set cells $module area [expr {[dict get $cells $module area] + $area}]
        foreach {kind pattern} {flops sg13g2_*df* gates sg13g2_*lgcp* buffers sg13g2_buf_*} {
            if {[string match $pattern $cell]} {
                dict set cells $module $kind [expr {[dict get $cells $module $kind] + $count}]
            }
        }
    }
}
close $usage

# Write the unit table, with the top's own cells last
set report [open $out/units.rpt w]
puts $report [format "%-16s %8s %12s %7s %6s %8s %6s" unit cells area_um2 flops gates buffers macros]
set total {cells 0 area 0 flops 0 gates 0 buffers 0 macros 0}
foreach module [concat $::env(SYNTH_UNITS) [list $top]] {
    if {![dict exists $cells $module]} {
        puts $report [format "%-16s %8s" $module missing]
        continue
    }
    set row [dict get $cells $module]
    puts $report [format "%-16s %8d %12.0f %7d %6d %8d %6d" $module {*}[dict values $row]]
    foreach key [dict keys $total] {
        dict set total $key [expr {[dict get $total $key] + [dict get $row $key]}]
    }
}
puts $report [format "%-16s %8d %12.0f %7d %6d %8d %6d" total {*}[dict values $total]]
close $report

# Hand-off view check

set faults 0
proc fault {text} {
    global faults
    puts "check_views: FAIL $text"
    incr faults
}

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Model and block agree to 5 ps. Without drivers the inputs' checks are read at the model's zero-slew entries, where
# only the five significant digits that it keeps differ (under 0.1 ps). The outputs' delays are interpolated between
# the model's load points, which the port buffers' nearly linear delays keep to about 3 ps.
set tolerance 0.005
set output_load 0.050

# Measure a port against its clocks as a top sees it: an input's setup and hold requirement after the clock port's
# edge, without the port's own delay, and an output's latest and earliest arrival after that edge. Paths whose start
# has no clock are bounded by exceptions alone and are returned apart.
proc port_arcs {port} {
    set found {}
    set unclocked 0
    if {[get_property $port direction] eq "input"} {
        foreach side {max min} kind {setup hold} {
            foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1000] {
                set launch [get_property $end startpoint_clock]
                set capture [get_property $end endpoint_clock]
                if {$launch eq "" || $capture eq ""} {
                    set unclocked 1
                    continue
                }
                set clock [get_name $capture]
                if {[get_name $launch] ne $clock} continue
                set path [expr {[get_property $end arrival] - [get_property [lindex [get_property $end points] 0] arrival]}]
                set edge [expr {$kind eq "setup" ? [get_property $capture period] : 0.0}]
                set required [expr {[get_property $end required] - $edge}]
                set value [expr {$kind eq "setup" ? $path - $required : $required - $path}]
                if {![dict exists $found "$kind $clock"] || $value > [dict get $found "$kind $clock"]} {
                    dict set found "$kind $clock" $value
                }
            }
        }
    } else {
        foreach side {max min} kind {late early} {
            foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1000] {
                set launch [get_property $end startpoint_clock]
                set capture [get_property $end endpoint_clock]
                if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} continue
                set clock [get_name $launch]
                set value [get_property $end arrival]
                if {![dict exists $found "$kind $clock"] ||
                    ($kind eq "late" ? $value > [dict get $found "$kind $clock"] : $value < [dict get $found "$kind $clock"])} {
                    dict set found "$kind $clock" $value
                }
            }
        }
    }
    list $found $unclocked
}

# Leave the port drivers out of the constraints, as the views do
proc view_conditions {} {
    rename ::set_driving_cell {}
    proc ::set_driving_cell {args} {}
}

# Time with propagated clocks and without uncertainty, which the model leaves to the top, and load every output alike
proc timing_conditions {} {
    global output_load
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set_load $output_load [all_outputs]
}

# Compare the abstract's pins with the final DEF, shape by shape, and its outline and blockages with the die
if {[info exists ::env(LEF_IN)]} {
    set lef [slurp $::env(LEF_IN)]
    set lef_pins {}
    foreach body [lrange [split [string map [list "\n  PIN " \x01 "\n  OBS" \x01] $lef] \x01] 1 end-1] {
        set name [lindex [split $body] 0]
        set layer ""
        foreach line [split $body \n] {
            if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
            if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
                dict lappend lef_pins $name [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}]]
            }
        }
    }
    regexp {\n  SIZE (\S+) BY (\S+) ;} $lef -> lef_width lef_height
    set blocked {}
    if {[regexp {\n  OBS\n(.*?)\n  END} $lef -> obstructions]} {
        foreach {whole layer} [regexp -all -inline {LAYER (\S+) ;} $obstructions] {
            lappend blocked $layer
        }
    }

    # Take the pins from the DEF's PINS section, each shape about its pin's point in orientation N
    set def [slurp $::env(DEF_IN)]
    regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $def -> die_x die_y
    set start [string first "\nPINS " $def]
    set section [string range $def $start [string first "\nEND PINS" $def $start]]
    unset def
    set def_pins {}
    foreach body [lrange [split [string map [list "\n    - " \x01] $section] \x01] 1 end] {
        set name [lindex [split $body] 0]
        if {![regexp {(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $body -> status x y orient]} {
            fault "$name has no placement in the DEF"
            continue
        }
        if {$orient ne "N"} {
            fault "$name is placed in orientation $orient"
        }
        foreach {shape layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $body] {
            dict lappend def_pins [string map {\\ {}} $name] \
                [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    set shapes 0
    dict for {name boxes} $def_pins {
        if {![dict exists $lef_pins $name]} {
            fault "$name of the DEF is missing from the abstract"
            continue
        }
        set want [lsort $boxes]
        set have [lsort [dict get $lef_pins $name]]
        if {$want ne $have} {
            fault "$name differs: the DEF has [lrange $want 0 1], the abstract [lrange $have 0 1]"
        }
        incr shapes [llength $want]
    }
    dict for {name boxes} $lef_pins {
        if {![dict exists $def_pins $name]} {
            fault "$name of the abstract is not a pin of the DEF"
        }
    }
    puts "check_views: [dict size $lef_pins] pins of the abstract against [dict size $def_pins] of the DEF, $shapes shapes"
    if {round($lef_width * 1000) != $die_x || round($lef_height * 1000) != $die_y} {
        fault "the abstract measures $lef_width x $lef_height um, the die [expr {$die_x / 1000.0}] x [expr {$die_y / 1000.0}] um"
    }
    puts "check_views: blockages on $blocked"
    if {$blocked ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        fault "the abstract blocks $blocked, not Metal1 to Metal5"
    }
}

# Measure the block at one corner from its database and parasitics under the functional constraints, and write the
# arcs, the clocks and a top that holds the block alone, for the model's turn
if {[info exists ::env(ARCS_OUT)]} {
    set_thread_count $::env(THREADS)
    read_db $::env(DB_IN)
    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
    read_spef $::env(SPEF_IN)
    view_conditions
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    timing_conditions
    set corner $::env(CORNER)

    # Report the insertion of each clock from its port to the register clock pins, for the top's balancing
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set early {}
        set late {}
        foreach pin [all_registers -clock $name -clock_pins -rise_clock $name] {
            lappend early [get_property $pin arrival_min_rise]
            lappend late [get_property $pin arrival_max_rise]
        }
        puts [format "check_views: %s: %s insertion %.3f ns mean, %.3f earliest, %.3f latest, over %d clock pins" \
            $corner $name [mean_clock_arrival $name] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
            [llength $late]]
    }

    set arcs {}
    set sources {}
    foreach clock [all_clocks] {
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        lappend arcs [list clock [get_name $clock] [get_property $clock period] $source]
        lappend sources $source
    }
    set buses {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        set name [get_full_name $port]
        lassign [expr {$name in $sources ? {{} 0} : [port_arcs $port]}] found unclocked
        dict for {key value} $found {
            lappend arcs [list arc $name {*}$key $value]
        }
        if {$unclocked} {
            lappend arcs [list unclocked $name]
        }
        if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            set base $name
            set bit -1
        }
        set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit) : $bit}]
        dict set buses $base [list $direction $width]
    }
    set channel [open $::env(ARCS_OUT) w]
    puts $channel [join $arcs \n]
    close $channel

    set declarations {}
    set connections {}
    dict for {base entry} $buses {
        lassign $entry direction width
        lappend declarations "  $direction [expr {$width >= 0 ? "\[$width:0\] " : ""}]$base;"
        lappend connections ".$base\($base\)"
    }
    set channel [open $::env(ARCS_OUT).v w]
    puts $channel "module $::env(DESIGN_NAME)_alone ([join [dict keys $buses] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $::env(DESIGN_NAME) u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    puts "check_views: $corner: [llength $arcs] entries measured on the block"
}

# Time the model as a top does, under the same derates and loads, and compare every arc with the block's
if {[info exists ::env(ARCS_IN)]} {
    read_liberty $::env(LIBERTY_IN)
    read_verilog $::env(ARCS_IN).v
    link_design $::env(DESIGN_NAME)_alone
    set corner $::env(CORNER)
    set block {}
    set unclocked {}
    set clocks {}
    set sources {}
    foreach entry [split [string trim [slurp $::env(ARCS_IN)]] \n] {
        switch [lindex $entry 0] {
            arc {
                lassign $entry type port kind clock value
                dict set block $port "$kind $clock" $value
            }
            unclocked {
                lappend unclocked [lindex $entry 1]
            }
            clock {
                lassign $entry type name period source
                create_clock -name $name -period $period [get_ports $source]
                lappend clocks $name
                lappend sources $source
            }
        }
    }
    view_conditions
    source constraints/common.sdc
    timing_conditions
    foreach clock $clocks {
        set_input_delay 0.0 -clock $clock -add_delay [all_inputs]
        set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
    }

    set compared 0
    set worst {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ni {input output} || $name in $sources} continue
        set model [lindex [port_arcs $port] 0]
        set measured [expr {[dict exists $block $name] ? [dict get $block $name] : {}}]
        if {$name in $unclocked} {
            puts "check_views: $corner: $name reaches registers of the block under exceptions alone, which the model\
                times as plain checks, so only its [dict size $measured] clocked arcs are compared"
            set model [dict filter $model script {key value} {dict exists $measured $key}]
        }
        dict for {key value} $measured {
            if {![dict exists $model $key]} {
                fault "$corner: $name has a $key arc in the block and none in the model"
                continue
            }
            set difference [expr {[dict get $model $key] - $value}]
            set kind [lindex $key 0]
            if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
                dict set worst $kind [list $difference $name]
            }
            if {abs($difference) > $tolerance} {
                fault [format "%s: %s %s to %s: model %.4f ns, block %.4f ns" $corner $name {*}$key [dict get $model $key] $value]
            }
            incr compared
        }
        dict for {key value} $model {
            if {![dict exists $measured $key]} {
                fault "$corner: $name has a $key arc in the model and none in the block"
            }
        }
    }
    puts "check_views: $corner: $compared arcs compared within [expr {round(1000 * $tolerance)}] ps"
    if {!$compared} {
        fault "$corner: no arc of the block was compared"
    }
    foreach kind {setup hold late early} {
        if {[dict exists $worst $kind]} {
            puts [format "check_views: %s: largest %s difference %+.4f ns at %s" $corner $kind {*}[dict get $worst $kind]]
        }
    }
}

if {$faults} {
    error "check_views: $faults faults"
}
puts "check_views: PASS"

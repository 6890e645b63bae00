# Stroker hand-off views

set_thread_count $::env(THREADS)
read_db $::env(DB_IN)

switch $::env(HANDOFF_STEP) {
    abstract {
        # Write the abstract with every used layer blocked over the die, then take TopMetal1 out of the blockage.
        # TopMetal1 carries only the supply straps, which stand in the abstract as pins, so the top may route
        # between them.
        write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
        set channel [open $::env(LEF_OUT)]
        set lef [read $channel]
        close $channel
        set removed [regsub {(\n  OBS\n(?:[^\n]*\n)*?)    LAYER TopMetal1 ;\n(?:\s+RECT[^\n]*\n)+} $lef {\1} lef]
        if {!$removed} {
            error "handoff: the abstract has no TopMetal1 blockage to take out"
        }
        set channel [open $::env(LEF_OUT) w]
        puts -nonewline $channel $lef
        close $channel
        puts "handoff: abstract written, TopMetal1 left to the top between the supply pins"
    }
    model {
        # Read one corner alone, since with several loaded the model mixes their clock-to-output delays
        foreach lib $::env(CORNER_LIBS) {
            read_liberty $lib
        }
        read_spef $::env(SPEF_IN)

        # Leave the constraints' port drivers out, because the model would count the clock port's driver into
        # every arc
        rename set_driving_cell {}
        proc set_driving_cell {args} {}
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
        puts [format "handoff: %s: worst setup slack %.3f ns, worst hold slack %.3f ns without port drivers" \
            $::env(CORNER) [worst_slack -max] [worst_slack -min]]

        write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) -cell_name $::env(DESIGN_NAME) \
            $::env(LIBERTY_OUT)
    }
    sdc {
        # Read the mode at the flow's two corners on the sign-off parasitics, and write it as read
        define_corners slow fast
        foreach lib $::env(SLOW_LIBS) {
            read_liberty -corner slow $lib
        }
        foreach lib $::env(FAST_LIBS) {
            read_liberty -corner fast $lib
        }
        read_spef -corner slow $::env(SPEF_SLOW)
        read_spef -corner fast $::env(SPEF_FAST)
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        write_sdc -digits 4 $::env(SDC_OUT)
    }
    default {
        error "handoff: no step named '$::env(HANDOFF_STEP)'"
    }
}

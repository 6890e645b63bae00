# Stroker ECO round

# This stage works on the routed database of the stepping before it, with sign-off's parasitics of that database.
# The patch script named by ECO_PATCH makes the change from the spare-cell islands, at most 300 cells; macros, pins,
# grid and clock tree stay as they are.
source flow/setup.tcl
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# Hold every cell of the frozen design in place
set frozen {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend frozen $inst
    }
}

# Apply the patch between the incremental global routes
remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)
detailed_placement
global_route -end_incremental
detailed_route
foreach inst $frozen {
    $inst setPlacementStatus PLACED
}
global_connect

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

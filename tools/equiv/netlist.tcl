# Netlist for equivalence

# Read the database, with the ECO patches applied where they are named, as the ECO stages apply them to the routed one
if {[info exists ::env(ECO_PATCHES)]} {
    set ::env(ECO_ON_PLACED) 1
    source flow/setup.tcl
    set ::eco_insts {}
    set ::eco_nets {}
    foreach patch $::env(ECO_PATCHES) {
        source $patch
    }
} else {
    read_db $::env(DB_IN)
}

# Take the scan outputs off, as the reference lacks them; scan_en is held low in the job
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST_OUT)

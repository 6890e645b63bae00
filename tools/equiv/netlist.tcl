# Placed netlist for equivalence

read_db $::env(DB_IN)

# Take the scan outputs off, as the reference lacks them; scan_en is held low in the job
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST_OUT)

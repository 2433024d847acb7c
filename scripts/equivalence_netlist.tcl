# Placed netlist without scan outputs or physical cells, for the equivalence check (NETLIST_DB, NETLIST_V)

read_db $::env(NETLIST_DB)

# The RTL ties scan_out low until the chains are stitched, so the functional comparison leaves it out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        # The flow holds port nets; this copy is never saved.
        [$bterm getNet] setDoNotTouch 0
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_V)

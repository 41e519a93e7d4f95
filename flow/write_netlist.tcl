# Netlist of a saved stage for the equivalence check: no physical cells, and no scan outputs, which the RTL ties low

read_db $::env(RESULTS_DIR)/$::env(CID_NETLIST_STAGE).odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(CID_NETLIST)

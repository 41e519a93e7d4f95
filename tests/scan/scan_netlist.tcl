# Netlist of a saved stage with its scan ports, for the shift simulation

read_db $::env(CID_SCAN_DB)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(CID_SCAN_NETLIST)

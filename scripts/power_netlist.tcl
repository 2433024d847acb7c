# Netlist of a layout for a simulation of its activity, every port kept (NETLIST_DB, NETLIST_V)

read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_V)

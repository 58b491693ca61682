# Scan shift netlist

source flow/lib/common.tcl
read_lefs
read_db $::env(SCAN_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)

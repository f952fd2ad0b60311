# ============================================================================
# write_netlist.tcl : database written as a Verilog netlist
# ============================================================================

read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)

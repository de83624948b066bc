# ============================================================================
# write_netlist.tcl : Verilog netlist of a placed or routed database
# ============================================================================

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)

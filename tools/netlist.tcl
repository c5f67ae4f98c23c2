# ============================================================================
# netlist.tcl
# Verilog netlist of a stage database
# ============================================================================
read_db       $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)

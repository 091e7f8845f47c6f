# ----------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of a placed or routed database
# ----------------------------------------------------------------------

read_db $::env(GATESIM_DB)

# Taps, fill and decaps stay in, as in the flow's final netlist
write_verilog $::env(GATESIM_NETLIST)

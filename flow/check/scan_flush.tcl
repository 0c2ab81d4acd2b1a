# Netlist of a layout database

# Write the flat netlist for simulation
# Physical cells (taps) stay in; they have no pins.
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)

# Verilog of a stitched layout for the scan shift simulation
read_db $::env(SCAN_LAYOUT)
write_verilog $::env(SCAN_NETLIST)

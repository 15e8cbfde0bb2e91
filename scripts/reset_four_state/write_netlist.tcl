# Netlist of a stage database for the four-state reset check
read_db $::env(INPUT_DB)
write_verilog $::env(OUTPUT_NETLIST)

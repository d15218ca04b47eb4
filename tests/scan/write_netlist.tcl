# Netlist of a saved layout

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances into $::env(CHECK_NETLIST)"

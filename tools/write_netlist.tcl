# Netlist of a layout database

# Read the database
# NETLIST_DB names the router's database and NETLIST_OUT the Verilog file to write.
read_db $::env(NETLIST_DB)

# Write the netlist without supply pins
write_verilog $::env(NETLIST_OUT)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NETLIST_OUT)"

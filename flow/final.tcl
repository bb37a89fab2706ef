# Final views for sign-off

set flow_corners {ss tt ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Write the layout and its netlist
# The DEF is written before any extraction, which would drop the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
puts "flow: saved $build/final.odb, final.def, final.v and final_pg.v"

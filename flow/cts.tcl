# Clock tree

set ::clock_tree_built 0
source [file join [file dirname [info script]] setup.tcl]

# Build the trees
# The SRAM clock pins hang on the register tree, so that a macro and its capture registers
# see the same edge.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# Read the constraints again
# The port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_connect

report_clock_skew
puts [format "flow: clock tree setup WNS %.3f ns, TNS %.3f ns, hold worst %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
save_stage cts

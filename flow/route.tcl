# Detailed routing

set flow_corners {ss tt ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
file mkdir $build/reports
set_placement_padding -masters $padded_masters -left 1 -right 1

# Route in detail
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# Repair antennas on the routed wires
# Long met3 runs to small gates break the side-area ratio. Each round adds diodes or repeaters
# and routes the changed nets again, which can break the ratio elsewhere.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas]
    puts "flow: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} {
        break
    }
    repair_antennas -ratio_margin 10
    detailed_placement
    detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
}

# Repair timing on the routed wires
flow_hook post_route

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
check_antennas
save_stage route

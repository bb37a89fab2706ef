# Routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Route globally and in detail
global_route -verbose
detailed_route -output_drc $build/reports/route_drc.rpt
check_placement -verbose

puts [format "flow: routed setup WNS %.3f ns, TNS %.3f ns, hold worst %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
save_stage route

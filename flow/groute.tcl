# Global routing

set flow_corners {ss tt ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
file mkdir $build/reports

# Route globally
global_route -allow_congestion -keep_to_tracks -verbose -congestion_report_file $build/reports/groute_congestion.rpt

# Repair antennas and timing on the global routes
repair_antennas -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Route the repaired cells
global_route -allow_congestion -keep_to_tracks -verbose -congestion_report_file $build/reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/groute_electrical.rpt
set violations 0
set out [open $build/reports/groute_electrical.rpt]
while {[gets $out line] >= 0} {
    if {[string match *VIOLATED* $line]} {
        incr violations
    }
}
close $out
puts "flow: global route $violations slew, capacitance and fanout violations"
puts [format "flow: global route setup WNS %.3f ns, TNS %.3f ns, hold worst %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
save_stage groute

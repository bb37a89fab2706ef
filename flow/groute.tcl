# Global routing

set flow_corners {ss tt ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
file mkdir $build/reports

# Spread window 0's select logic
# Detailed routing of this placement left its last violations in one 30 um patch of window 0's
# select logic, at x 285 to 316 um and y 1101 to 1111 um, where more nets than tracks meet (run
# reset-limit). The cells around it keep a free site on each side and are placed again nearby.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set crowded {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x >= 260 * $dbu && $x <= 340 * $dbu && $y >= 1080 * $dbu && $y <= 1130 * $dbu} {
        lappend crowded [sta::find_instance [$inst getName]]
    }
}
puts "flow: [llength $crowded] cells of window 0's select logic keep a free site each side"
set_placement_padding -instances $crowded -left 1 -right 1
detailed_placement

# Route globally
global_route -allow_congestion -keep_to_tracks -verbose -congestion_report_file $build/reports/groute_congestion.rpt

# Repair antennas and timing on the global routes
repair_antennas -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Count the pins over their slew, load or fanout limit
proc electrical_violations {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set count 0
    set input [open $file]
    while {[gets $input line] >= 0} {
        if {[string match *VIOLATED* $line]} {
            incr count
        }
    }
    close $input
    return $count
}

# Route the repaired cells
# The new routes detour round the repaired cells, and some nets then break their limits again. They
# are repaired and routed once more, at most electrical_rounds times.
global_route -allow_congestion -keep_to_tracks -verbose -congestion_report_file $build/reports/groute_congestion.rpt
estimate_parasitics -global_routing
set violations [electrical_violations $build/reports/groute_electrical.rpt]
for {set round 1} {$round <= $electrical_rounds && $violations > 0} {incr round} {
    puts "flow: global route round $round, $violations slew, capacitance and fanout violations"
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    detailed_placement
    global_connect
    global_route -allow_congestion -keep_to_tracks -verbose -congestion_report_file $build/reports/groute_congestion.rpt
    estimate_parasitics -global_routing
    set violations [electrical_violations $build/reports/groute_electrical.rpt]
}
puts "flow: global route $violations slew, capacitance and fanout violations"
puts [format "flow: global route setup WNS %.3f ns, TNS %.3f ns, hold worst %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
save_stage groute

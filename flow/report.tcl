# Timing by path group

# Read the stage
# The stages after the clock tree are timed with propagated clocks, at the slow and fast corners.
set stage $::env(FLOW_STAGE)
if {$stage ne "placed"} {
    set flow_corners {ss tt ff}
    set ::clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]
file mkdir $build/reports
if {$stage ne "placed"} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "routed"} {
    # Extract for the timer
    # Without -for_timing the timer keeps no wires, and the routed report of run north-pins read
    # +0.959 ns where sign-off read -0.599 ns. The kit's maximum rules are sign-off's at ss, so
    # the report's hold at ff reads these wires too and is only a guide.
    extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
} else {
    estimate_parasitics -placement
}

# Write one group's paths and print its worst slack
# The report holds the worst path of each endpoint, the worst first in each path group of the
# timer. The printed line gives the worst slack over those groups and the number of endpoints
# that miss.
proc report_group {name delay count args} {
    global build stage
    report_checks -path_delay $delay {*}$args -group_path_count $count -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $build/reports/${stage}_$name.rpt
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set slacks [lmap path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1] {
        get_property $path slack
    }]
    if {[llength $slacks]} {
        set slack [format %.3f [tcl::mathfunc::min {*}$slacks]]
    } else {
        set slack "no path"
    }
    puts [format "flow: %-14s %-3s worst %8s ns, %6d endpoints missing" $name $delay $slack [llength $paths]]
}

# Collect the registers and their data pins
# Clock gates count with the registers, since their enables close within the cycle. The SRAMs
# are registers of core_clk.
set core_registers [all_registers -cells -clock core_clk]
set axi_registers [all_registers -cells -clock axi_clk]
set gate_enables {}
foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"] {
    lappend gate_enables [get_pins [get_full_name $gate]/GATE]
}
set core_data [concat [all_registers -data_pins -clock core_clk] $gate_enables]
set axi_data [all_registers -data_pins -clock axi_clk]
set data_inputs [get_ports -filter "direction == input" {lane* out_ready att_* s_axi_* scan_in*}]

# Report by group
report_group core_internal max 30 -from $core_registers -to $core_data
report_group core_to_axi max 20 -from $core_registers -to $axi_data
report_group axi_to_core max 20 -from $axi_registers -to $core_data
report_group inputs max 30 -from $data_inputs
report_group outputs max 30 -to [all_outputs]
report_group recovery max 30 -path_group {asynchronous {path delay}}
report_group removal min 30 -path_group asynchronous
report_group hold min 30

# Report slew, capacitance and fanout
# Before the tree the clock nets are left out of the count.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_electrical.rpt
set violations 0
set out [open $build/reports/${stage}_electrical.rpt]
while {[gets $out line] >= 0} {
    if {[string match *VIOLATED* $line] && ($stage ne "placed" || ![regexp {^\s*(clk|axi_aclk)\s|/(CLK|clk0|clk1)\s} $line])} {
        incr violations
    }
}
close $out
puts "flow: $violations slew, capacitance and fanout violations"

# Sum up
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "flow: $stage setup WNS %.3f ns, TNS %.3f ns, hold worst %.3f ns (%s mode)" $wns $tns $hold $::SIGNOFF_MODE]
flow_hook report

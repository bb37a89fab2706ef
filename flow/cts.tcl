# Clock tree

set flow_corners {ss tt ff}
set ::clock_tree_built 0
source [file join [file dirname [info script]] setup.tcl]
file mkdir $build/reports

# Build the trees
# The leaves keep to the constraints' fanout limit of 20. The SRAM clock pins are sinks of the
# register tree like the flops, so that a macro and its capture registers see one edge.
set_placement_padding -masters $padded_masters -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 20 {*}$cts_extra_args
set_propagated_clock [all_clocks]

# Balance the trees
# The two clocks must reach their registers together, so that the integration window of R9 is
# all that the crossings see. Delay cells go on the root of the earlier tree, the coarse cell
# while the gap exceeds half its delay and then the fine one, until the slow corner's mean
# arrivals are within half a fine cell's delay.
set ::clock_tree_built 1
estimate_parasitics -placement
set balance_cells 0
foreach {cell step_delay} $balance_cells_by_size {
    while {$balance_cells < $balance_limit} {
        set core_mean [mean_clock_arrival core_clk ss]
        set axi_mean [mean_clock_arrival axi_clk ss]
        set gap [expr {$core_mean - $axi_mean}]
        puts [format "flow: mean arrival core_clk %.3f ns, axi_clk %.3f ns, gap %.3f ns" $core_mean $axi_mean $gap]
        if {abs($gap) < $step_delay / 2} {
            break
        }
        set port [expr {$gap > 0 ? "axi_aclk" : "clk"}]
        set bterm [$block findBTerm $port]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 20.0}]]
        insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -location $location \
            -buffer_name ${port}_balance -net_name ${port}_balance
        incr balance_cells
        estimate_parasitics -placement
    }
}
puts "flow: $balance_cells delay cells added to balance the trees"
detailed_placement

# Read the constraints again
# The port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow_hook post_cts

# Report the arrivals at the sinks
# Each clock's mean arrival at its registers at each corner, as the port budgets count it, and
# the latest and earliest arrival at the SRAM clock pins.
proc report_arrivals {label} {
    global srams
    set out [open $::build/reports/${label}_arrivals.rpt w]
    foreach corner {ss ff} {
        set line [format "%s core_clk %.3f ns, axi_clk %.3f ns" $corner \
            [mean_clock_arrival core_clk $corner] [mean_clock_arrival axi_clk $corner]]
        puts $out $line
        puts "flow: $label mean arrival $line"
    }
    set values {}
    foreach sram $srams {
        foreach pin {clk0 clk1} {
            lappend values [get_property [get_pins [$sram getName]/$pin] arrival_max_rise]
        }
    }
    set line [format "SRAM clock pins %.3f to %.3f ns" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    puts $out $line
    puts "flow: $label $line"
    close $out
}
report_arrivals tree

# Repair slew, capacitance and fanout
# The limits are met here and again on the global routes, so that the routed repair only trims.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin

# Repair setup and hold
# Hold is repaired at all three loaded corners with scan_en free, so that shift paths get their
# cells too.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Report
report_arrivals cts
report_clock_skew > $build/reports/cts_skew.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "flow: clock tree setup WNS %.3f ns, TNS %.3f ns, hold worst %.3f ns (layout mode, ss, tt and ff)" $wns $tns $hold]
report_design_area
save_stage cts

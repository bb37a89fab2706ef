# Placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] sram_drivers.tcl]
source [file join [file dirname [info script]] sram_capture.tcl]
file mkdir $build/reports

# Swap the flip-flops for scan flops
swap_scan_flops

# Drive the SRAM pins that the kit's view limits to 0.04 ns
# The other inputs, din0 among them, keep the view's default limit, which any cell meets.
set sram_driver_pins [slew_limited_pins $sram_kit_lib]
puts "sram drivers: pins limited in the kit's view: $sram_driver_pins"
insert_sram_drivers $srams $sram_driver_chain $sram_driver_pins $sram_driver_reach

# Give each tied pin its own tie cell
repair_tie_fanout -separation 1 [get_lib_pins */sky130_fd_sc_hd__conb_1/LO]
repair_tie_fanout -separation 1 [get_lib_pins */sky130_fd_sc_hd__conb_1/HI]

# Limit the density of the east block's channels
# The channels lie between the band's rows and the east block's macros, from the block's west
# edge to the core's east edge. The limits steer the global placer alone and are taken out
# before legalizing, because the taps and the pin drivers stand fixed inside them.
set core [$block getCoreArea]
set row_ys [lsort -integer -unique [lmap sram $srams {[$sram getBBox] yMin}]]
set band_low 0
set block_spans {}
set block_x0 [$core xMax]
foreach sram $srams {
    set box [$sram getBBox]
    if {[$box yMin] == [lindex $row_ys 0]} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } elseif {[$box yMin] != [lindex $row_ys end]} {
        lappend block_spans [list [$box yMin] [$box yMax]]
        set block_x0 [expr {min($block_x0, [$box xMin])}]
    }
}
set channels {}
set y $band_low
foreach span [lsort -integer -index 0 $block_spans] {
    if {[lindex $span 0] > $y} {
        lappend channels [list $y [lindex $span 0]]
    }
    set y [expr {max($y, [lindex $span 1])}]
}
lappend channels [list $y [lindex $row_ys end]]
set limits {}
foreach channel $channels {
    lassign $channel y0 y1
    set region [lmap value [list $block_x0 $y0 [$core xMax] $y1] {expr {$value / double($dbu)}}]
    lappend limits [create_blockage -region $region -max_density $channel_density]
    puts [format "flow: channel %.2f to %.2f um held to %d%% while placing globally" [lindex $region 1] [lindex $region 3] $channel_density]
}

# Find the strip above the north row
set strip_y0 [lindex $row_ys end]
foreach sram $srams {
    if {[[$sram getBBox] yMin] == [lindex $row_ys end]} {
        set strip_y0 [[$sram getBBox] yMax]
    }
}

# Limit the density of the strip west of the north pins
# That part of the strip has no logic of its own. Left open, it takes the overflow of lane 0 and
# the matcher, whose nets then cross the north row.
set north_pins [lmap port [get_ports $north_ports] {[[$block findBTerm [get_full_name $port]] getBBox] xMin}]
set region [lmap value [list [$core xMin] $strip_y0 [tcl::mathfunc::min {*}$north_pins] [$core yMax]] {expr {$value / double($dbu)}}]
lappend limits [create_blockage -region $region -max_density $strip_west_density]
puts [format "flow: strip west of %.2f um held to %d%% while placing globally" [lindex $region 2] $strip_west_density]

# Limit the density of the corridor beside the keep-out
# The corridor is the only way between the strip and the pocket under the keep-out. Cells placed
# in it stand in a tall column whose own nets run along it, and with the nets that pass through,
# its vertical tracks overflow.
set corridor_x0 [$core xMin]
set corridor_y1 [$core yMax]
foreach sram $srams {
    set box [$sram getBBox]
    if {[$box yMin] == [lindex $row_ys end]} {
        set corridor_x0 [expr {max($corridor_x0, [$box xMax])}]
        set corridor_y1 [$box yMax]
    }
}
set corridor_x1 [expr {[$core xMax] - round($keepout_size * $dbu)}]
set corridor_y0 [expr {[$core yMax] - round($keepout_size * $dbu)}]
set region [lmap value [list $corridor_x0 $corridor_y0 $corridor_x1 $corridor_y1] {expr {$value / double($dbu)}}]
lappend limits [create_blockage -region $region -max_density $corridor_density]
puts [format "flow: corridor %.2f to %.2f um by %.2f to %.2f um held to %d%% while placing globally" {*}$region $corridor_density]

# Limit the density at the corridor's ends
# The strip turns into the corridor at the north row's corner, and the corridor into the pocket at
# the keep-out's corner. The router found most of its last violations at these two turns.
set mouth [expr {round($corridor_mouth * $dbu)}]
foreach box [list \
        [list [expr {$corridor_x0 - $mouth}] $corridor_y1 $corridor_x1 [$core yMax]] \
        [list $corridor_x0 [expr {$corridor_y0 - $mouth}] [expr {$corridor_x1 + $mouth}] $corridor_y0]] {
    set region [lmap value $box {expr {$value / double($dbu)}}]
    lappend limits [create_blockage -region $region -max_density $mouth_density]
    puts [format "flow: corridor end %.2f %.2f to %.2f %.2f um held to %d%% while placing globally" {*}$region $mouth_density]
}

# Limit the density of the pocket below the keep-out
# The pocket east of the corridor reaches the strip only through the corridor. Logic that the
# placer pushes there from the strip turns back through the corridor, whose tracks then
# overflow. The pocket keeps room for the east pins' own logic.
set pocket_y0 [lindex $row_ys 0]
foreach sram $srams {
    set box [$sram getBBox]
    if {[$box xMin] >= $block_x0 && [$box yMax] <= $corridor_y0} {
        set pocket_y0 [expr {max($pocket_y0, [$box yMax])}]
    }
}
set region [lmap value [list $corridor_x1 $pocket_y0 [$core xMax] $corridor_y0] {expr {$value / double($dbu)}}]
lappend limits [create_blockage -region $region -max_density $pocket_density]
puts [format "flow: pocket %.2f %.2f to %.2f %.2f um held to %d%% while placing globally" {*}$region $pocket_density]

# Start the registers at their places in the release's placement
# The guide lists the flip-flops and clock gates of release 1.3's placed layout. Those found
# here start where they stood, and the placer goes on from there, with the other cells put
# among them, so that a small change of the netlist keeps the arrangement of the band that
# routes (design review K3).
set guide_args {}
set guide_file [file join [file dirname [info script]] place_guide.txt]
if {[file exists $guide_file]} {
    set guided 0
    set file [open $guide_file]
    while {[gets $file line] >= 0} {
        lassign $line name x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr guided
    }
    close $file
    puts "flow: $guided registers and clock gates start at their places in the guide"
    set guide_args {-incremental}
}

# Place globally
# The timing-driven placer buffers and sizes between its spreading steps, and can also spread
# registers along paths that long wires make late. A second repair pass late in the spreading
# (+1.2 to +2.0% of area), or registers spread along late paths (1,172 in one run), came only in
# some runs, and those ended with a sixth to a quarter more wire and 11,000 to 17,400 tracks of
# overflow, after a change as small as one pin moved by a track. The placer now repairs once,
# when the overflow has come down to a quarter (run place-stability). The tools' hook file turns
# the spreading of registers off where the placer has it.
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0.25 {*}$place_extra_args {*}$guide_args
foreach limit $limits {
    odb::dbBlockage_destroy $limit
}

# Place the read capture registers at their pins
place_capture_registers $srams $sram_capture_gap

# Stitch the scan chains
stitch_scan_chains $scan_chains

# Buffer the ports
# Every switching port gets a buffer at its pin, so that the logic inside sees a known drive and
# the outside a known load. The buffers come after the global placement, which is left as it was.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Build the fanout trees and repair slew and capacitance
# The fanout limit of the constraints gives the core reset, scan_en and the clock-gate enables
# their trees. Repair passes over test_mode, a port that case analysis holds, although sign-off
# checks the slew of its long net to the two reset bypasses. So the port gets a buffer, and the
# case is lifted while repairing.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net test_mode -buffer_name test_mode_buffer
repair_design
set_case_analysis 0 [get_ports test_mode]

# Legalize
# The padded cells keep a site free each side (settings).
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

# Repair setup
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# Count the movable cells in the macro halos
set margin [expr {round($macro_halo * $dbu)}]
set halos [lmap sram $srams {
    set box [$sram getBBox]
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
set in_halo [dict create ties 0 buffers 0 others 0]
set out [open $build/reports/placed_halos.rpt w]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set box [$inst getBBox]
    foreach halo $halos {
        lassign $halo x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set master [[$inst getMaster] getName]
            if {[string match *__conb_* $master]} {
                dict incr in_halo ties
            } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
                dict incr in_halo buffers
            } else {
                dict incr in_halo others
            }
            puts $out "[$inst getName] $master"
            break
        }
    }
}
close $out
puts [format "flow: movable cells in the macro halos: %d tie cells, %d buffers and inverters, %d others" \
    [dict get $in_halo ties] [dict get $in_halo buffers] [dict get $in_halo others]]

# Count the nets between the strip and the band
# These pass the channels of the north row or the corridor beside the keep-out. Clock, reset
# and scan-enable nets are left out, since their trees come later.
set row_top 0
foreach sram $srams {
    set row_top [expr {max($row_top, [[$sram getBBox] yMax])}]
}
set row_bottom $row_top
foreach sram $srams {
    if {[[$sram getBBox] yMax] == $row_top} {
        set row_bottom [expr {min($row_bottom, [[$sram getBBox] yMin])}]
    }
}
set crossing 0
set register_cells 0
set register_in_strip 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set above 0
    set below 0
    set global 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SET_B SCE}} {
            set global 1
            break
        }
        set box [$iterm getBBox]
        if {[$box yMin] >= $row_top} {
            set above 1
        } elseif {[$box yMax] <= $row_bottom} {
            set below 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[[$bterm getBBox] yMin] >= $row_top} {
            set above 1
        } elseif {[[$bterm getBBox] yMax] <= $row_bottom} {
            set below 1
        }
    }
    if {$above && $below && !$global} {
        incr crossing
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    foreach pattern $register_block {
        if {[string match $pattern [$inst getName]]} {
            incr register_cells
            if {[[$inst getBBox] yMin] >= $row_top} {
                incr register_in_strip
            }
            break
        }
    }
}
puts "flow: $crossing nets between the strip and the band, $register_in_strip of $register_cells registers of the register block in the strip"

# Report timing at the slow corner
# These figures are in the layout mode of the constraints, with scan_en timed. The report
# stage gives them again in func mode, by path group.
estimate_parasitics -placement
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "flow: placed setup WNS %.3f ns, TNS %.3f ns, hold worst %.3f ns (layout mode)" $wns $tns $hold]

# Check the slews at the limited SRAM pins
check_sram_pin_slew $srams $sram_driver_pins [slew_limit_of $sram_kit_lib] $build/reports/placed_sram_slew.rpt

# Report utilization by the plan's definition
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cell_count
}
set core [$block getCoreArea]
set sram [[lindex $srams 0] getMaster]
set placeable [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - [llength $srams] * ([$sram getWidth] / double($dbu) + 2 * $macro_halo) * ([$sram getHeight] / double($dbu) + 2 * $macro_halo) - $keepout_size ** 2}]
set out [open $build/reports/placed_utilization.rpt w]
puts $out [format "cells %d\ncell_area_um2 %.0f\nplaceable_um2 %.0f\nutilization_pct %.2f" $cell_count $cell_area $placeable [expr {100 * $cell_area / $placeable}]]
close $out
report_design_area

# Route globally
# The router keeps to the tracks, because its fallback of routing the upper layers between them
# adds capacity that detailed routing does not have. The rails, straps and macros are counted as
# blockages already, so no layer adjustment is set for them. The congestion report lists the
# crowded gcells, the worst first, and the log's final table gives the overflow of each layer.
global_route -allow_congestion -keep_to_tracks -verbose -congestion_report_file $build/reports/placed_congestion.rpt
save_stage place

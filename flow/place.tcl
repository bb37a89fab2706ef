# Placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] sram_drivers.tcl]
file mkdir $build/reports

# Swap the flip-flops for scan flops
swap_scan_flops

# Drive the SRAM inputs from beside their pins
insert_sram_drivers $srams $sram_driver_chain $sram_driver_pins $sram_driver_reach

# Give each tied pin its own tie cell
repair_tie_fanout -separation 1 [get_lib_pins */sky130_fd_sc_hd__conb_1/LO]
repair_tie_fanout -separation 1 [get_lib_pins */sky130_fd_sc_hd__conb_1/HI]

# Place globally
global_placement -density $place_density -timing_driven

# Stitch the scan chains
stitch_scan_chains $scan_chains

# Repair slew, capacitance and fanout
# scan_en gets its buffer tree here.
estimate_parasitics -placement
repair_design

# Legalize
# A tie cell abutting some cells breaks the kit's npc.2 rule, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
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
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $build/reports/placed_timing.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $build/reports/placed_hold.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "flow: placed setup WNS %.3f ns, TNS %.3f ns, hold worst %.3f ns" $wns $tns $hold]

# Report the SRAM pin slews
set out [open $build/reports/placed_sram_slew.rpt w]
set worst 0.0
foreach sram $srams {
    foreach pin [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"] {
        if {![regexp {/(addr0|addr1|wmask0|din0)\[} [get_full_name $pin]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        puts $out [format "%-60s %.4f" [get_full_name $pin] $slew]
        set worst [expr {max($worst, $slew)}]
    }
}
close $out
puts [format "flow: worst slew at an SRAM address, mask or data pin %.4f ns (kit limit 0.04)" $worst]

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

# Estimate congestion
# The router's final congestion table in the log gives the overflow of each layer.
set routable [check_routability -allow_congestion -report_file $build/reports/placed_congestion.rpt]
global_route -allow_congestion -verbose
puts "flow: placed design [expr {$routable ? {routes} : {does not route}} ] clean by the router's estimate"
save_stage place

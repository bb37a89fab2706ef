# Engineering change on the routed layout

set flow_corners {ss tt ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
file mkdir $build/reports
set_placement_padding -masters $padded_masters -left 1 -right 1

# Find pins closer than their layer's spacing
# The floorplan rounds each pin to a track, and where the ideal places lie halfway between two
# tracks, rounding can leave neighbours one track apart, with the next gap a track wider. The
# later pin of such a pair moves one track on, and so does each pin after it until a gap can
# take the shift.
proc crowded_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list $bterm [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set moves {}
    foreach axis {x y} {
        set low [expr {$axis eq "x" ? 2 : 3}]
        set high [expr {$axis eq "x" ? 4 : 5}]
        set across [expr {$axis eq "x" ? 3 : 2}]
        set groups [dict create]
        foreach pin $pins {
            dict lappend groups [list [[lindex $pin 1] getName] [lindex $pin $across]] $pin
        }
        dict for {key members} $groups {
            set layer [lindex $members 0 1]
            set spacing [$layer getSpacing]
            set pitch [$layer getPitch]
            set members [lsort -integer -index $low $members]
            for {set index 1} {$index < [llength $members]} {incr index} {
                set previous [lindex $members [expr {$index - 1}]]
                set pin [lindex $members $index]
                if {[lindex $pin $low] - [lindex $previous $high] >= $spacing} {
                    continue
                }
                lset members $index $low [expr {[lindex $pin $low] + $pitch}]
                lset members $index $high [expr {[lindex $pin $high] + $pitch}]
                lappend moves [list [lindex $pin 0] $axis $pitch]
            }
        }
    }
    return $moves
}

# Move the crowded pins and route their nets again
# Every change from here to the routing below falls inside one incremental global route, so that
# the nets of moved pins, of new buffers and of cells that legalization moves are all routed
# again. Buffers inserted before it once left a port net of run north-pins partly unrouted.
global_route -start_incremental
set moved_nets {}
foreach move [crowded_pins] {
    lassign $move bterm axis shift
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$axis eq "x"} {
        set x [expr {$x + $shift / double($dbu)}]
    } else {
        set y [expr {$y + $shift / double($dbu)}]
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size $size
    lappend moved_nets [$bterm getNet]
    puts [format "flow: eco moved pin %s to %.2f %.2f on %s" [$bterm getName] $x $y $layer]
}
puts "flow: eco moved [llength $moved_nets] pins"

# Buffer the inputs that lost their port buffer
# Repair removes buffers that gain it nothing, and on the layout of run north-pins it had
# removed those of axi_aresetn and s_axi_bready. Each input that meets logic other than one
# buffer, inverter or delay cell gets a buffer at its pin again, held from later repair. The
# fillers make way for the new cells and come back at the end of the stage.
remove_fillers
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_ports {clk axi_aclk}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [regexp {__(buf|bufbuf|clkbuf|inv|clkinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} \
            [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 5.0), [$core xMax] / double($dbu) - 5.0)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + 5.0), [$core yMax] / double($dbu) - 5.0)}]
    # Name the buffer without the bus brackets
    # An instance named att_motion_x[4]_port left sign-off's parasitics check reading its two nets
    # as partly without parasitics.
    regsub -all {[][]} [$bterm getName] _ base
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -location [list $x $y] \
        -buffer_name ${base}_port -net_name ${base}_port]
    lappend port_buffers [get_full_name $buffer]
    lappend moved_nets $net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
    puts "flow: eco buffered input [$bterm getName]"
}
if {[llength $port_buffers]} {
    set_dont_touch [get_cells $port_buffers]
    detailed_placement
}

# Route the changed nets again
foreach item $moved_nets {
    if {[$item getWire] ne "NULL"} {
        odb::dbWire_destroy [$item getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# Stop on a net left without wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets without wires, such as [join [lrange $unrouted 0 4] {, }]"
}

# Repair antennas
# Sign-off read the side-area ratio of one SRAM read net on met3 at 3,950 against 2,774, where
# this check, counting the diode that the routing stage had put on it, read 1,058. So one pass
# repairs every net within 70% of its limit before the rounds that repair what the check finds.
repair_antennas -ratio_margin 70
detailed_placement
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas]
    puts "flow: eco antenna round $round, $violations nets over the ratio"
    if {$violations == 0} {
        break
    }
    repair_antennas -ratio_margin 10
    detailed_placement
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
}

# Repair timing with sign-off's extraction
# Setup and limits are repaired with the kit's maximum rules, then hold with its minimum rules.
# Both run in the layout mode, which also times the shift paths, and after the antenna pass,
# whose diodes and jumpers had otherwise broken hold on out_ready at tt and ff by 26 ps and left
# 10 pins over the slew limit in run north-pins. The repair routes its own changes and mends the
# antenna faults that they make.
flow_hook eco_setup
flow_hook eco_hold

# Fill the rows again
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
save_stage eco

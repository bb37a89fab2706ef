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

# Find the clock pins that are slow at the typical corner
# Sign-off holds each register's clock pin to 150 ps at tt. The flow's trees are judged at ss, and
# in run signoff-fourth 41 registers behind three clock gates were at 152 to 156 ps.
proc typical_slew {pin} {
    sta::redirect_string_begin
    report_slews $pin -corner tt -digits 4
    set text [sta::redirect_string_end]
    set worst 0.0
    foreach {all value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

proc slow_clock_pins {limit} {
    set slow {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock] || [get_property $pin slew_max_rise] < $limit} {
            continue
        }
        if {[typical_slew $pin] > $limit} {
            lappend slow $pin
        }
    }
    return $slow
}

# Name the next larger clock buffer or clock gate
proc larger_clock_buffer {master} {
    if {[regexp {^(sky130_fd_sc_hd__clkbuf_)([0-9]+)$} $master all stem size] && $size < 16} {
        return $stem[expr {$size < 4 ? 4 : 2 * $size}]
    }
    if {[regexp {^(sky130_fd_sc_hd__s?dlclkp_)([0-9]+)$} $master all stem size] && $size < 4} {
        return $stem[expr {2 * $size}]
    }
    return ""
}

# Every change from here to the routing below falls inside one incremental global route, so that
# the nets of moved pins, of new buffers and of cells that legalization moves are all routed
# again. Buffers inserted before it once left a port net of run north-pins partly unrouted.
global_route -start_incremental
set moved_nets {}

# Take out the fillers
# They make way for new and larger cells, and come back at the end of the stage.
remove_fillers

# Find the antenna load gates
# Antenna repair can add a gate with an open output to a net in place of diodes, and later repair
# can split that net and leave the gate far from the pins it protects. On the layout of run
# signoff-fourth 95 of 237 such gates stood over 100 um from every other pin of their net, one
# 626 um from the clock gate whose enable it loaded, where the enable missed the slew limit.
# Gates nearer than the reach to another pin of their net stay. Taking out every load gate of the
# routing stage before the first route left two nets on met4 over the ratio at sign-off, where
# this stage's check passed them (runs eco-clock-after and eco-gates-free), and taking out none
# left one SRAM input net on met3 over it (run eco-near-gates).
proc antenna_load_gates {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {__(inv|clkinv|buf)_[0-9]+$} [$master getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set input [$inst findITerm A]
        set output [$inst findITerm [expr {[string match *__buf_* [$master getName]] ? "X" : "Y"}]]
        if {$input eq "NULL" || $output eq "NULL" || [$output getNet] ne "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set nearest inf
        set tied 0
        foreach iterm [[$input getNet] getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst} {
                continue
            }
            if {[string match *__conb_* [[$other getMaster] getName]]} {
                set tied 1
            }
            lassign [$other getLocation] other_x other_y
            set nearest [expr {min($nearest, (abs($other_x - $x) + abs($other_y - $y)) / double($dbu))}]
        }
        if {!$tied && $nearest > $reach} {
            lappend found $inst
        }
    }
    return $found
}

# Take out the far load gates of the routing stage
# Their nets are repaired again by the antenna pass below.
foreach inst [antenna_load_gates 50.0] {
    lappend moved_nets [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
}
puts "flow: eco took out [llength $moved_nets] antenna load gates over 50 um from their nets' pins"

# Move the crowded pins and route their nets again
set moved_pins 0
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
    incr moved_pins
    puts [format "flow: eco moved pin %s to %.2f %.2f on %s" [$bterm getName] $x $y $layer]
}
puts "flow: eco moved $moved_pins pins"

# Buffer the inputs that lost their port buffer
# Repair removes buffers that gain it nothing, and on the layout of run north-pins it had
# removed those of axi_aresetn and s_axi_bready. Each input that meets logic other than one
# buffer, inverter or delay cell gets a buffer at its pin again, held from later repair.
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
# With diodes alone, sign-off found an SRAM input net on met4 at a ratio of 3,297 against 3,204
# (run eco-antload), so this pass may use bridges and load gates too.
repair_antennas -ratio_margin 70
detailed_placement
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
proc repair_antenna_rounds {} {
    for {set round 1} {$round <= $::antenna_rounds} {incr round} {
        set violations [check_antennas]
        puts "flow: eco antenna round $round, $violations nets over the ratio"
        if {$violations == 0} {
            break
        }
        repair_antennas -ratio_margin 10 -diode_only
        detailed_placement
        detailed_route -output_drc $::build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
    }
}
repair_antenna_rounds

# Repair timing with sign-off's extraction
# Setup and limits are repaired with the kit's maximum rules, then hold with its minimum rules.
# Both run in the layout mode, which also times the shift paths, and after the antenna pass,
# whose diodes and jumpers had otherwise broken hold on out_ready at tt and ff by 26 ps and left
# 10 pins over the slew limit in run north-pins. The repair routes its own changes and mends the
# antenna faults that they make.
flow_hook eco_setup

# Strengthen the slow clock leaves
# Sign-off holds each register's clock pin to 150 ps at tt, while the trees are built and repaired
# at ss. In run signoff-fourth 41 registers behind three clock gates were at 152 to 156 ps, and
# after the setup repair of run eco-antload, which also moves clocks, 16 others were at up to
# 158 ps. The driver of each slow pin's net, or the cell ahead of it where the driver is already
# the largest, takes the next larger clock buffer or clock gate, before hold is repaired. The 16
# pins of run eco-clock-after sat behind clock gates that only buffers had been sized for. The
# typical corner is judged on the kit's nominal rules, as sign-off extracts it, with 10 ps kept
# in hand.
set clock_slew_target 0.140
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set resized {}
foreach pin [slow_clock_pins $clock_slew_target] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [get_property $driver instance]
    set larger [larger_clock_buffer [get_property $inst ref_name]]
    if {$larger eq ""} {
        set input [get_pins -of_objects $inst -filter "direction == input"]
        set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        set inst [get_property $driver instance]
        set larger [larger_clock_buffer [get_property $inst ref_name]]
    }
    set name [get_full_name $inst]
    if {$larger ne ""} {
        dict set resized $name $larger
    }
}
global_route -start_incremental
set changed_nets {}

# Take out the load gates that the setup repair left far from their nets' pins
# Their nets are repaired again from where their pins now stand. With diodes alone, sign-off found
# three nets on met4 over the ratio (run eco-clock-after), so bridges and load gates may serve.
set far_gates [antenna_load_gates 50.0]
foreach inst $far_gates {
    lappend changed_nets [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
}
puts "flow: eco took out [llength $far_gates] antenna load gates over 50 um from their nets' pins"
dict for {name larger} $resized {
    puts "flow: eco clock buffer $name to $larger"
    replace_cell $name $larger
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend changed_nets [$iterm getNet]
        }
    }
}
# Legalize with the neighbours free to make room
# With the other cells held, a leaf buffer of lane 0's refusal ranges that grew in the band was
# legalized 227 um away, and its 9 registers' clock pins then reached 156 ps at tt (run
# eco-clock-after).
set before [dict create]
foreach name [dict keys $resized] {
    dict set before $name [[$block findInst $name] getLocation]
}
detailed_placement
dict for {name location} $before {
    lassign $location old_x old_y
    lassign [[$block findInst $name] getLocation] x y
    puts [format "flow: eco clock buffer %s moved %.1f um" $name [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
}
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
repair_antennas -ratio_margin 70
detailed_placement
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
repair_antenna_rounds
puts "flow: eco strengthened [dict size $resized] clock buffers"

flow_hook eco_hold

# Report the clock pins still slow at the typical corner
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
puts "flow: eco clock pins over [expr {$clock_slew_target * 1000}] ps at tt: [llength [slow_clock_pins $clock_slew_target]]"

# Fill the rows again
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
save_stage eco

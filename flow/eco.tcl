# Engineering change on the routed layout

set flow_corners {ss tt ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
file mkdir $build/reports
set_placement_padding -masters $padded_masters -left 1 -right 1

# Find pins closer than their layer's spacing
# The floorplan rounds each pin to a track, and where the ideal place lies halfway between two
# tracks, rounding can leave two neighbours one track apart. The later pin of such a pair moves
# one track on, if that leaves room to the next one.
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
                set next [lindex $members [expr {$index + 1}]]
                if {$next ne "" && [lindex $next $low] - ([lindex $pin $high] + $pitch) < $spacing} {
                    error "eco: no room to move [[lindex $pin 0] getName]"
                }
                lappend moves [list [lindex $pin 0] $axis $pitch]
            }
        }
    }
    return $moves
}

# Move the crowded pins and route their nets again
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
if {[llength $moved_nets]} {
    global_route -start_incremental
    foreach net $moved_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
}
puts "flow: eco moved [llength $moved_nets] pins"
save_stage eco

# SRAM pin drivers

# Collect the free sites of the rows
# Each row keeps its span and the spans already taken, in database units.
proc row_occupancy {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return [list $rows $taken]
}

# Find a free place for a cell beside a point
# Rows within reach of the point are searched site by site, and the site whose cell centre
# lies nearest to the point wins.
proc nearest_free_site {occupancy width height px py reach} {
    upvar 1 $occupancy state
    lassign $state rows taken
    set best {}
    set best_distance [expr {$reach + 1}]
    dict for {y segments} $rows {
        set dy [expr {abs($y + $height / 2 - $py)}]
        if {$dy > $reach} {
            continue
        }
        set window_x0 [expr {$px - $reach - $width}]
        set window_x1 [expr {$px + $reach + $width}]
        set near {}
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {[lindex $span 0] < $window_x1 && [lindex $span 1] > $window_x0} {
                    lappend near $span
                }
            }
        }
        foreach segment $segments {
            lassign $segment x0 x1 orient site
            set first [expr {max($x0, $x0 + (($px - $reach - $width - $x0) / $site) * $site)}]
            for {set x $first} {$x + $width <= $x1 && $x <= $px + $reach} {incr x $site} {
                set distance [expr {abs($x + $width / 2 - $px) + $dy}]
                if {$distance >= $best_distance} {
                    continue
                }
                set free 1
                foreach span $near {
                    if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $x $y $orient]
                    set best_distance $distance
                }
            }
        }
    }
    if {[llength $best]} {
        dict lappend taken [lindex $best 1] [list [lindex $best 0] [expr {[lindex $best 0] + $width}]]
        set state [list $rows $taken]
    }
    return [list $best $best_distance]
}

# List the SRAM input buses that carry a slew limit in the kit's view
# The names are read from the bus and pin groups of the Liberty file, so that a pin gets a driver
# exactly when the kit limits it.
proc slew_limited_pins {liberty} {
    set names {}
    set group ""
    set file [open $liberty]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(?:bus|pin)\s*\(\s*(\w+)} $line -> name]} {
            set group $name
        } elseif {[regexp {^\s*max_transition\s*:} $line] && $group ne "" && $group ni $names} {
            lappend names $group
        }
    }
    close $file
    return $names
}

# Read the tightest slew limit that the kit's view sets on an SRAM input
proc slew_limit_of {liberty} {
    set limit ""
    set file [open $liberty]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*max_transition\s*:\s*([0-9.]+)} $line -> value]} {
            if {$limit eq "" || $value < $limit} {
                set limit $value
            }
        }
    }
    close $file
    if {$limit eq ""} {
        error "flow: no max_transition in $liberty"
    }
    return $limit
}

# Write the slews at the limited SRAM pins and stop above the kit's limit
# The flow's copy of the view leaves the limit out, so repair does not stall on it, and this
# check holds it instead, at each stage that calls it.
proc check_sram_pin_slew {srams pin_names limit report} {
    set out [open $report w]
    set worst 0.0
    set over {}
    foreach sram $srams {
        foreach pin [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"] {
            if {[lindex [split [lindex [split [get_full_name $pin] /] end] {[}] 0] ni $pin_names} {
                continue
            }
            set slew [get_property $pin slew_max]
            puts $out [format "%-60s %.4f" [get_full_name $pin] $slew]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $limit} {
                lappend over [get_full_name $pin]
            }
        }
    }
    close $out
    puts [format "flow: worst slew at a limited SRAM pin (%s) %.4f ns, kit limit %.4f ns" [join $pin_names {, }] $worst $limit]
    if {[llength $over]} {
        error [format "flow: %d SRAM pins over the kit's %.4f ns slew limit, first %s (%s)" [llength $over] $limit [lindex $over 0] $report]
    }
    return $worst
}

# Drive each listed SRAM input from a strong inverter beside its pin
# The kit's view limits the slew at the address and mask pins to 0.04 ns, measured from 10 to
# 90%, which is 0.030 ns in the cells' 20 to 80% terms. Only a clkinv_16 close to the pin,
# fed from another clkinv_16, comes under that at the slow corner. A buffer shields
# the pair from a slow net upstream, and the two inverters keep the polarity. Pins on tied
# nets carry no transition and are left alone.
# The chain's cells and the nets between them and the pin are held from repair, because a hold
# buffer that repair put on the last net (0.27 ns at four read-address pins) undid the drive.
proc insert_sram_drivers {srams chain pin_names reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set power [$block findNet VPWR]
    set ground [$block findNet VGND]
    set reach [expr {round($reach_um * $dbu)}]
    set occupancy [row_occupancy]

    # Collect the driven pins in order along each macro's edges
    set pins {}
    foreach sram $srams {
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {[lindex [split [[$iterm getMTerm] getName] {[}] 0] ni $pin_names || $net eq "NULL"} {
                continue
            }
            set tied 0
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] && [string match *conb* [[[$load getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                set box [$iterm getBBox]
                lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    set pins [lsort -integer -index 2 [lsort -integer -index 1 $pins]]

    # Place the stages from the pin outwards
    # The stage at the pin comes first for every pin, so that the nearest sites go to it. Each
    # earlier stage stands as near as it can to the one that it drives.
    set farthest 0
    set targets {}
    set stage [llength $chain]
    foreach master_name [lreverse $chain] {
        incr stage -1
        set master [[ord::get_db] findMaster $master_name]
        set limit [expr {$stage == [llength $chain] - 1 ? $reach : 3 * $reach}]
        set index 0
        foreach entry $pins {
            lassign $entry iterm px py
            if {[dict exists $targets $index]} {
                lassign [dict get $targets $index] px py
            }
            lassign [nearest_free_site occupancy [$master getWidth] [$master getHeight] $px $py $limit] place distance
            if {![llength $place]} {
                error "sram drivers: no free site for $master_name within [expr {$limit / double($dbu)}] um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            lassign $place x y orient
            set inst [odb::dbInst_create $block $master "sram_driver_${index}_$stage"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach {supply supply_net} [list VPWR $power VPB $power VGND $ground VNB $ground] {
                [$inst findITerm $supply] connect $supply_net
            }
            dict set targets $index [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
            if {$stage == [llength $chain] - 1} {
                set farthest [expr {max($farthest, $distance)}]
            }
            incr index
        }
    }

    # Wire each chain in front of its pin
    set index 0
    foreach entry $pins {
        set iterm [lindex $entry 0]
        set net [$iterm getNet]
        $iterm disconnect
        for {set stage 0} {$stage < [llength $chain]} {incr stage} {
            set inst [$block findInst "sram_driver_${index}_$stage"]
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[$mterm getIoType] eq "INPUT"} {
                    $term connect $net
                } else {
                    set net [odb::dbNet_create $block "sram_driver_${index}_${stage}_out"]
                    $term connect $net
                }
            }
        }
        $iterm connect $net
        set_dont_touch [get_cells "sram_driver_${index}_*"]
        set_dont_touch [get_nets "sram_driver_${index}_*_out"]
        incr index
    }
    puts [format "sram drivers: %d pins driven, farthest last stage %.2f um from its pin, centre to centre" $index [expr {$farthest / double($dbu)}]]
    return $index
}

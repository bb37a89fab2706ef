# Floorplan taken from the base

source [file join [file dirname [info script]] setup.tcl]

# Copy the floorplan part of the base's DEF
# The copy keeps the header, rows, tracks, macros, signal pins and blockages. The base's cells,
# nets and grid stay out, because the revision's netlist is not the base's and the grid is built
# again. The taps are collected apart, since the floorplan reader skips cells that the netlist
# lacks.
set db [ord::get_db]
set start $::env(FLOW_START)
set floorplan_def $build/base_floorplan.def
set input [open $start]
set output [open $floorplan_def w]
set section ""
set entry ""
set kept {}
set taps {}
while {[gets $input line] >= 0} {
    if {$section eq ""} {
        if {[string match "END DESIGN*" $line]} {
            break
        }
        if {[regexp {^([A-Z]+) \d+ ;} $line -> section]} {
            set kept {}
            continue
        }
        puts $output $line
        continue
    }
    if {$line eq "END $section"} {
        if {$section in {COMPONENTS PINS BLOCKAGES}} {
            puts $output "$section [llength $kept] ;"
            puts -nonewline $output [join $kept ""]
            puts $output $line
        }
        set section ""
        continue
    }
    if {$section ni {COMPONENTS PINS BLOCKAGES}} {
        continue
    }
    append entry $line \n
    if {![string match *\; [string trimright $line]]} {
        continue
    }
    switch $section {
        COMPONENTS {
            regexp {^\s*-\s+(\S+)\s+(\S+)} $entry -> name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco floorplan: $start places $name as $master_name, which no library holds"
            }
            if {[$master isBlock]} {
                lappend kept $entry
            } elseif {[$master getType] eq "CORE_WELLTAP"} {
                if {![regexp {\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $entry -> x y orient]} {
                    error "eco floorplan: tap $name has no place in $start"
                }
                lappend taps [list $name $master $x $y $orient]
            }
        }
        PINS {
            if {![regexp {\+\s*SPECIAL\M|\+\s*USE\s+(POWER|GROUND)\M} $entry]} {
                lappend kept $entry
            }
        }
        BLOCKAGES {
            lappend kept $entry
        }
    }
    set entry ""
}
close $input
puts $output "END DESIGN"
close $output
if {![llength $taps]} {
    error "eco floorplan: $start holds no tap"
}

# Read the floorplan
read_def -floorplan_initialize $floorplan_def
set_routing_layers -signal $signal_layers
puts "flow: floorplan read from $start"

# Place the taps where the base has them
# The tap inserter locks its taps, so the copies are locked as in the base.
set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
foreach tap $taps {
    lassign $tap name master x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $orientations $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    $inst setSourceType DIST
}

# Check the macros and pins
# A macro or port that the revision names differently from the base would be left unplaced.
foreach inst $srams {
    if {![$inst isPlaced]} {
        error "eco floorplan: macro [$inst getName] has no place in $start"
    }
}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        error "eco floorplan: port [$bterm getName] has no pin in $start"
    }
}

# Report the outline and utilization
# Utilization is the synthesized cell area over the core less each macro with its halo and less
# the keep-out, as in the base's floorplan.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set sram [[lindex $srams 0] getMaster]
set blocked_area [expr {[llength $srams] * ([$sram getWidth] / double($dbu) + 2 * $macro_halo) * ([$sram getHeight] / double($dbu) + 2 * $macro_halo) + $keepout_size ** 2}]
set placeable [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $blocked_area}]
puts [format "flow: die %.2f x %.2f um, core %.2f x %.2f um, %d rows, %d taps, %d macros, %d ports" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {[$core dx] / double($dbu)}] \
    [expr {[$core dy] / double($dbu)}] [llength [$block getRows]] [llength $taps] [llength $srams] [llength [$block getBTerms]]]
puts [format "flow: standard-cell area %.0f um2, placeable %.0f um2, utilization %.1f%%" \
    $cell_area $placeable [expr {100 * $cell_area / $placeable}]]

save_stage floorplan

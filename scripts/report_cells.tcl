# Placed cell count and utilization

source [file join [file dirname [info script]] .. flow settings.tcl]
set limits_file [file join [file dirname [info script]] .. signoff fef.limits.toml]
set planned_cells 86000
set utilization_band 0.5

# Report a failure and stop
proc stop {message} {
    puts "cells: FAIL $message"
    exit 1
}

# Check the inputs
foreach name {CELLS_DEF CELLS_SUMMARY} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set def_file $::env(CELLS_DEF)
set summary_file $::env(CELLS_SUMMARY)
foreach file [list $def_file $summary_file $limits_file] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
puts "cells: $def_file"

# Read the cell limit
# The limit is the top-level key cells, ahead of the first table.
set cell_limit ""
set input [open $limits_file]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*\[} $line]} {
        break
    }
    regexp {^\s*cells\s*=\s*(\d+)\s*(#.*)?$} $line -> cell_limit
}
close $input
if {$cell_limit eq ""} {
    stop "no cell limit in $limits_file"
}

# Read the synthesized cell area
set cell_area ""
set input [open $summary_file]
while {[gets $input line] >= 0} {
    regexp {^standard-cell area um2 ([0-9]+(?:\.[0-9]+)?)$} $line -> cell_area
}
close $input
if {$cell_area eq "" || $cell_area <= 0} {
    stop "no standard-cell area in $summary_file"
}

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {[catch {read_def $def_file} message]} {
    stop "cannot read $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$def_file holds no design"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sort the instances
# The kit classes its decap cells as spacers, like fill, so they are told apart by name.
set counts [dict create cells 0 taps 0 fill 0 decap 0 unplaced 0]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[string match *decap* [$master getName]]} {
        set kind decap
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind fill
    } else {
        set kind cells
    }
    if {![$inst isPlaced]} {
        dict incr counts unplaced
        continue
    }
    dict incr counts $kind
}
set cells [dict get $counts cells]
puts [format "cells: %d taps, %d fill cells, %d decap cells and %d macros left out of the count" \
    [dict get $counts taps] [dict get $counts fill] [dict get $counts decap] [llength $macros]]
if {[dict get $counts unplaced]} {
    stop "[dict get $counts unplaced] cells are not placed"
}
if {!$cells} {
    stop "$def_file holds no placed standard cell"
}

# Compare the count with the plan and the limit
set deviation [expr {100.0 * ($cells - $planned_cells) / $planned_cells}]
puts [format "cells: %d placed standard cells, planned %d, deviation %+.1f%%, limit %d" $cells $planned_cells $deviation $cell_limit]

# Work out the utilization
# The placeable core is the core less each macro with its halo and less the keep-out.
set core [$block getCoreArea]
set placeable [expr {[$core dx] * [$core dy] / $dbu / $dbu - $keepout_size ** 2}]
foreach inst $macros {
    set box [$inst getBBox]
    set width [expr {([$box xMax] - [$box xMin]) / $dbu + 2 * $macro_halo}]
    set height [expr {([$box yMax] - [$box yMin]) / $dbu + 2 * $macro_halo}]
    set placeable [expr {$placeable - $width * $height}]
}
set utilization [expr {100 * $cell_area / $placeable}]
set target [expr {100 * $target_utilization}]
puts [format "cells: synthesized cell area %.0f um2, placeable %.0f um2, utilization %.2f%%, planned %.1f%% within %.1f points" \
    $cell_area $placeable $utilization $target $utilization_band]

# Judge
set failures 0
if {$cells > $cell_limit} {
    puts "cells: FAIL $cells placed standard cells exceed the limit of $cell_limit"
    incr failures
}
if {abs($utilization - $target) > $utilization_band} {
    puts [format "cells: FAIL utilization %.2f%% lies outside %.1f%% within %.1f points" $utilization $target $utilization_band]
    incr failures
}
if {$failures} {
    exit 1
}
puts "cells: count and utilization hold"
exit 0

# Placed cells by class and utilization

source [file join [file dirname [info script]] .. flow settings.tcl]
set limits_file [file join [file dirname [info script]] .. signoff fef.limits.toml]
set utilization_band 0.5

# Planned size
# The plan is the synthesized netlist at WINDOW_DEPTH 32. The band of 1% lets a small RTL fix
# pass, while one window entry more or less moves the count by about 1,500 cells (1.7%), so a
# change of depth fails.
set planned_cells 88520
set planned_area 823818
set planned_band 1.0
set planned_utilization [expr {100 * $target_utilization}]

# Take another revision's planned figures from the environment
# The group-energy revision keeps the base's outline, so only its size and utilization differ.
foreach {name variable} {CELLS_PLANNED_CELLS planned_cells CELLS_PLANNED_AREA planned_area CELLS_PLANNED_UTILIZATION planned_utilization} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}

# Report a failure and stop
proc stop {message} {
    puts "cells: FAIL $message"
    exit 1
}

# Check the inputs
foreach name {CELLS_DEF CELLS_SUMMARY CELLS_NETLIST} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set def_file $::env(CELLS_DEF)
set summary_file $::env(CELLS_SUMMARY)
set netlist_file $::env(CELLS_NETLIST)
foreach file [list $def_file $summary_file $netlist_file $limits_file] {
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

# Read the synthesis summary
set synthesized_cells ""
set cell_area ""
set input [open $summary_file]
while {[gets $input line] >= 0} {
    regexp {^standard cells ([0-9]+)$} $line -> synthesized_cells
    regexp {^standard-cell area um2 ([0-9]+(?:\.[0-9]+)?)$} $line -> cell_area
}
close $input
if {$synthesized_cells eq "" || $synthesized_cells == 0} {
    stop "no standard-cell count in $summary_file"
}
if {$cell_area eq "" || $cell_area <= 0} {
    stop "no standard-cell area in $summary_file"
}

# Read the instance names of the synthesized netlist
# Escaped names lose their backslashes here and in the layout, so that the two compare equal.
puts "cells: reading $netlist_file"
set netlist_names [dict create]
set netlist_cells 0
set input [open $netlist_file]
while {[gets $input line] >= 0} {
    if {![regexp {^\s*(sky130_\w+)\s+(\S+)\s*\($} $line -> master name]} {
        continue
    }
    dict set netlist_names [string map {\\ {}} $name] 1
    if {[string match sky130_fd_sc_* $master]} {
        incr netlist_cells
    }
}
close $input
puts "cells: $netlist_cells standard cells in the netlist"
if {$netlist_cells != $synthesized_cells} {
    stop "the netlist holds $netlist_cells standard cells and the summary $synthesized_cells, so they come from different runs"
}

# Read the layout
puts "cells: reading the layout"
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

# Name the classes
# A cell that keeps its netlist name is synthesized logic, whatever it was resized or swapped
# to. The others are told apart by the name that their stage gives them, or by their master.
set classes {
    logic     "synthesized logic"
    clock     "clock trees"
    hold      "hold repair"
    repair    "fanout and slew repair"
    rebuilt   "logic rebuilt by setup repair"
    ports     "port buffers"
    drivers   "SRAM pin drivers"
    ties      "tie cells"
    diodes    "antenna diodes"
    antenna   "antenna buffers and loads"
    unclassed "unclassed"
}
set name_patterns {
    clock     {^clkbuf_\w+$}
    clock     {^(clk|axi_aclk)_balance\d*$}
    clock     {^skew\d+$}
    clock     {^closure_skew\d+$}
    hold      {^hold\d+$}
    hold      {^closure_hold\d+$}
    repair    {^(rebuffer|load_slew|max_cap|fanout|wire)\d+$}
    repair    {^closure_repeater\d+$}
    rebuilt   {^remap\d+$}
    ports     {^(input|output)\d+$}
    ports     {^test_mode_buffer\d*$}
    ports     {^\w+_port\d+$}
    drivers   {^sram_driver_\d+_\d+$}
    drivers   {^sram_in\d+$}
    antenna   {^(antbuf|antload|antenna_end)\d+$}
}

# Sort the instances
# The kit classes its decap cells as spacers, like fill, so they are told apart by name.
set counts [dict create taps 0 fill 0 decap 0 unplaced 0]
foreach {class label} $classes {
    dict set counts $class 0
}
set unclassed_names {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {![$inst isPlaced]} {
        dict incr counts unplaced
        continue
    }
    if {[string match *decap* $master_name]} {
        dict incr counts decap
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        dict incr counts fill
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set class unclassed
    if {[dict exists $netlist_names $name]} {
        set class logic
    } elseif {[string match *__conb_* $master_name]} {
        set class ties
    } elseif {[string match *__diode_* $master_name]} {
        set class diodes
    } else {
        foreach {candidate pattern} $name_patterns {
            if {[regexp $pattern $name]} {
                set class $candidate
                break
            }
        }
    }
    dict incr counts $class
    if {$class eq "unclassed"} {
        lappend unclassed_names "$name ($master_name)"
    }
}
set cells 0
foreach {class label} $classes {
    incr cells [dict get $counts $class]
}
puts [format "cells: %d taps, %d fill cells, %d decap cells and %d macros left out of the count" \
    [dict get $counts taps] [dict get $counts fill] [dict get $counts decap] [llength $macros]]
if {[dict get $counts unplaced]} {
    stop "[dict get $counts unplaced] cells are not placed"
}
if {!$cells} {
    stop "$def_file holds no placed standard cell"
}

# Print the classes
puts [format "cells: %-32s %8s %7s" class cells share]
foreach {class label} $classes {
    set count [dict get $counts $class]
    puts [format "cells: %-32s %8d %6.1f%%" $label $count [expr {100.0 * $count / $cells}]]
}
puts [format "cells: %-32s %8d %6.1f%%" "placed standard cells" $cells 100.0]

# Compare with the plan and the limit
set kept [dict get $counts logic]
set deviation [expr {100.0 * ($synthesized_cells - $planned_cells) / $planned_cells}]
puts [format "cells: synthesized %d cells (%.0f um2), planned %d (%d um2) within %.1f%%, deviation %+.2f%%" \
    $synthesized_cells $cell_area $planned_cells $planned_area $planned_band $deviation]
puts [format "cells: %d synthesized cells placed under their own names, %d removed or rebuilt by repair" \
    $kept [expr {$synthesized_cells - $kept}]]
puts [format "cells: %d placed standard cells, %+.1f%% against the synthesized netlist, limit %d" \
    $cells [expr {100.0 * ($cells - $synthesized_cells) / $synthesized_cells}] $cell_limit]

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
set target $planned_utilization
puts [format "cells: synthesized cell area %.0f um2, placeable %.0f um2, utilization %.2f%%, planned %.1f%% within %.1f points" \
    $cell_area $placeable $utilization $target $utilization_band]

# Judge
set failures 0
if {[llength $unclassed_names]} {
    puts "cells: FAIL [llength $unclassed_names] placed cells fit no class, such as [join [lrange $unclassed_names 0 4] {, }]"
    incr failures
}
if {abs($deviation) > $planned_band} {
    puts [format "cells: FAIL %d synthesized cells lie %+.2f%% from the planned %d, outside %.1f%%" \
        $synthesized_cells $deviation $planned_cells $planned_band]
    incr failures
}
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
puts "cells: classes, synthesized count, limit and utilization hold"
exit 0

# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads
set build $::env(FLOW_BUILD)
set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)
file mkdir $views $build/views

# Match the corner to its extraction rules
# Sign-off extracts the slow corner with the kit's maximum RC rules and the fast corner with
# the minimum, so the views do the same.
set corner_rc [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
if {![dict exists $corner_rc $corner]} {
    error "views: unknown corner $corner, expected one of [join [dict keys $corner_rc] {, }]"
}
set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre

# Read the corner's libraries and the routed database
# Each session loads one corner, because with several loaded the model takes the slow corner's
# clock-to-output at every corner. The SRAM has only its typical view, which serves them all.
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_kit_lib
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Run the tools' own steps, where the tools folder has them
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/views.tcl]} {
    source $::env(FLOW_HOOKS)/views.tcl
}

# Write the views that have no corner
# The slow corner's session writes them, ahead of extraction, which drops the router's patches.
set slow_session [expr {$corner eq "ss_100C_1v60"}]
if {$slow_session} {
    # Write the abstract
    # The writer blocks every layer in use over the whole die. Each blockage is cut back to
    # leave the keep-out open, because the chip's dose monitor and its analog wiring stand there.
    set lef_file $views/$design_top.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set width [expr {[$die dx] / $dbu}]
    set height [expr {[$die dy] / $dbu}]
    set keepout_x [expr {([$core xMax] - [$die xMin]) / $dbu - $keepout_size}]
    set keepout_y [expr {([$core yMax] - [$die yMin]) / $dbu - $keepout_size}]
    set input [open $lef_file]
    set lines [split [string trimright [read $input] \n] \n]
    close $input
    set output [open $lef_file w]
    set in_obs 0
    set layer ""
    set opened {}
    foreach line $lines {
        set text [string trim $line]
        if {$text eq "OBS"} {
            set in_obs 1
        } elseif {$text eq "END"} {
            set in_obs 0
        }
        regexp {^LAYER (\S+) ;$} $text -> layer
        if {!$in_obs || ![string match RECT* $text]} {
            puts $output $line
            continue
        }
        lassign [lrange $text 1 4] left bottom right top
        if {abs($left) > 0.001 || abs($bottom) > 0.001 || abs($right - $width) > 0.001 || abs($top - $height) > 0.001} {
            error "views: the abstract blocks $layer by '$text', not by the die, so the keep-out can't be opened"
        }
        set indent [string range $line 0 [string first R $line]-1]
        puts $output [format "%sRECT 0 0 %.3f %.3f ;" $indent $width $keepout_y]
        puts $output [format "%sRECT 0 %.3f %.3f %.3f ;" $indent $keepout_y $keepout_x $height]
        lappend opened $layer
    }
    close $output
    if {![llength $opened]} {
        error "views: the abstract has no blockage"
    }
    puts [format "flow: abstract blocks %s, open at the keep-out from %.2f %.2f um" [join $opened {, }] $keepout_x $keepout_y]

    # Write the netlists
    # Taps, fill and decap cells have no signal pins, so the netlist without supplies leaves them out.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {!$signal_pins} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/$design_top.v
    write_verilog -include_pwr_gnd $views/$design_top.pg.v
    puts "flow: netlists written, without [llength $physical] cells that have no signal pin in $design_top.v"

    # Write the pin order
    # A pin is a shape that touches the die's edge and reaches no deeper than the pin depth, so
    # a supply port is listed at each end of its straps. Each edge is listed west, north, east,
    # south, and along it from west to east or from south to north.
    set x0 [$die xMin]
    set y0 [$die yMin]
    set x1 [$die xMax]
    set y1 [$die yMax]
    set depth [expr {round($pin_depth * $dbu)}]
    set pins {}
    foreach bterm [$block getBTerms] {
        set found 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - $x0) / $dbu}]
                set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - $y0) / $dbu}]
                if {[$box xMin] <= $x0 && ([$box xMax] - [$box xMin]) <= $depth} {
                    set edge west
                    set position $y
                } elseif {[$box yMax] >= $y1 && ([$box yMax] - [$box yMin]) <= $depth} {
                    set edge north
                    set position $x
                } elseif {[$box xMax] >= $x1 && ([$box xMax] - [$box xMin]) <= $depth} {
                    set edge east
                    set position $y
                } elseif {[$box yMin] <= $y0 && ([$box yMax] - [$box yMin]) <= $depth} {
                    set edge south
                    set position $x
                } else {
                    continue
                }
                lappend pins [list [lsearch {west north east south} $edge] $position [$bterm getName] \
                    [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] [format %.3f $x] [format %.3f $y]]
                set found 1
            }
        }
        if {!$found} {
            error "views: port [$bterm getName] has no pin at the die's edge"
        }
    }
    set output [open $views/$design_top.pins w]
    puts $output "# port direction edge layer x_um y_um"
    foreach pin [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $pins]]] {
        puts $output [join [lrange $pin 2 end] " "]
    }
    close $output
    puts "flow: [llength $pins] pins of [llength [$block getBTerms]] ports in $design_top.pins"
}

# Extract the corner's parasitics
define_process_corner -ext_model_index 0 $rules_file
extract_parasitics -ext_model_file $rules_file
set spef_file $views/${design_top}_$corner.spef
write_spef $spef_file
read_spef $spef_file
puts "flow: parasitics of $corner extracted with [file tail $rules_file]"

# Copy the functional constraints without the driving cells
# The timing model would count the clock ports' driving cell into every arc, so the copy that
# it is written from leaves out each set_driving_cell command.
set input [open $::env(FLOW_SDC)]
set lines [split [read $input] \n]
close $input
set model_sdc $build/views/${design_top}_model_$corner.sdc
set output [open $model_sdc w]
set dropped 0
set continued 0
foreach line $lines {
    if {$continued || [regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped [expr {!$continued}]
        set continued [string match {*\\} $line]
        continue
    }
    puts $output $line
}
close $output
puts "flow: $dropped set_driving_cell commands left out of [file tail $model_sdc]"

# Write the timing model
# The port budgets count from the built tree, whose latencies need the parasitics first. The
# constraints' port loads are timed only once the parasitics are read again after them.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $model_sdc
read_spef $spef_file
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $views/${design_top}_$corner.lib
puts "flow: timing model of $corner written"

# Write the constraints of each mode
# Each mode is read afresh from the constraints, into a mode of its own.
if {$slow_session} {
    foreach mode {func shift} {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::env(FLOW_SDC)
        write_sdc -mode $mode $views/${design_top}_$mode.sdc
    }
    puts "flow: constraints of func and shift written"
}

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
set cell_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $cell_lib
read_liberty $sram_kit_lib
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Run the tools' own steps, where the tools folder has them
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/views.tcl]} {
    source $::env(FLOW_HOOKS)/views.tcl
}

# Find the cells without signal pins
# Taps, fill and decap cells have no signal pins, so the netlists without supplies leave them out.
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
# The tools' hook file may add options of the extraction.
set extract_args {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/views.tcl]} {
    source $::env(FLOW_HOOKS)/views.tcl
}
define_process_corner -ext_model_index 0 $rules_file
extract_parasitics -ext_model_file $rules_file {*}$extract_args
set spef_file $views/${design_top}_$corner.spef
write_spef $spef_file
read_spef $spef_file
puts "flow: parasitics of $corner extracted with [file tail $rules_file]"

# Copy the constraints for the timing models
# The model would count the clock ports' driving cell into every arc, and the chip applies its
# own on-chip variation. So the copy leaves out each set_driving_cell command and each
# set_timing_derate command that names no object. The macros' derate names their cells and
# stays, because it stands in for the corners that their typical view lacks.
set input [open $::env(FLOW_SDC)]
set lines [split [read $input] \n]
close $input
set commands {}
set command {}
foreach line $lines {
    lappend command $line
    if {![string match {*\\} $line]} {
        lappend commands $command
        set command {}
    }
}
set model_sdc $build/views/${design_top}_model_$corner.sdc
set output [open $model_sdc w]
set dropped_drivers 0
set dropped_derates 0
foreach command $commands {
    set text [join $command \n]
    if {[regexp {^\s*set_driving_cell\M} $text]} {
        incr dropped_drivers
    } elseif {[regexp {^\s*set_timing_derate\M} $text] && ![string match {*\[*} $text]} {
        incr dropped_derates
    } else {
        puts $output $text
    }
}
close $output

# Sign-off requires the 5% derate in the constraints, so finding none means that it is written
# in a form that the copy would keep.
if {!$dropped_derates} {
    error "views: no set_timing_derate without objects in $::env(FLOW_SDC), so the models would keep the design's derate"
}
puts "flow: $dropped_drivers set_driving_cell and $dropped_derates set_timing_derate commands left out of [file tail $model_sdc]"

# Read a Liberty file's nominal voltage
proc nominal_voltage {file} {
    set input [open $file]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
            close $input
            return $voltage
        }
    }
    close $input
    error "views: $file gives no nominal voltage"
}

# Write the timing model of each mode
# Each mode is read from the copy into a mode and scene of its own. The model takes its nominal
# voltage and temperature from the scene's last library, so the standard cells are listed last.
# The port budgets count from the built tree, whose latencies need the parasitics first. The
# constraints' port loads are timed only once the parasitics are read again after them.
set ::clock_tree_built 1
set scene_libs [list $sram_kit_lib $cell_lib]
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode ${mode}_model $model_sdc
    define_scene ${mode}_model -mode ${mode}_model -liberty $scene_libs
    read_spef $spef_file
    if {$mode eq "func"} {
        set model_name ${design_top}_$corner
    } else {
        set model_name ${design_top}_${mode}_$corner
    }
    write_timing_model -scene ${mode}_model -library_name $model_name -cell_name $design_top $views/$model_name.lib
    if {[nominal_voltage $views/$model_name.lib] != [nominal_voltage $cell_lib]} {
        error "views: $model_name.lib took its nominal voltage from another library than [file tail $cell_lib]"
    }
    puts "flow: timing model of $mode at $corner written"
}

# Write the netlist that the constraints are checked with
set check_netlist $build/views/${design_top}_$corner.v
write_verilog -remove_cells $physical $check_netlist

# Write the constraints of each mode
# Each mode is read afresh from the constraints, into a mode and scene of its own. The port
# budgets count from the clock's arrival at a register near its mean, which the constraints give
# as a reference pin. The copy replaces the pin by its arrival at this corner as a number, early
# for a -min delay and late for a -max one, as the timer takes a reference pin. An input delay
# grows by it and an output delay shrinks by it, so the file stands alone, for this corner only.
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(FLOW_SDC)
    define_scene $mode -mode $mode -liberty $scene_libs
    read_spef $spef_file
    set_mode $mode
    set pinned_sdc $build/views/${design_top}_${mode}_${corner}_pinned.sdc
    write_sdc -mode $mode $pinned_sdc

    # Find the arrival at each reference pin
    set input [open $pinned_sdc]
    set lines [split [string trimright [read $input] \n] \n]
    close $input
    set pattern {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$}
    set arrival {}
    foreach line $lines {
        if {![regexp $pattern $line -> command delay clock options pin ports] || [dict exists $arrival $clock $pin]} {
            continue
        }
        with_output_to_variable report [list report_arrival -scene $mode -digits 6 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
            error "views: no rising arrival of $clock at $pin\n$report"
        }
        dict set arrival $clock $pin [list $early $late]
    }
    if {![dict size $arrival]} {
        error "views: the $mode constraints name no reference pin, so the clock tree was not seen when they were read"
    }

    # Replace the reference pins
    set sdc_file $views/${design_top}_${mode}_$corner.sdc
    set output [open $sdc_file w]
    set header 1
    set resolved 0
    foreach line $lines {
        if {$header && ![string match #* $line]} {
            puts $output "# Port delays count from the clock's arrival at a register near its mean, at $corner"
            puts $output "# with the derates below, early for -min and late for -max (ns):"
            dict for {clock pins} $arrival {
                dict for {pin times} $pins {
                    puts $output [format "# %s %.4f early, %.4f late, at %s" $clock {*}$times $pin]
                }
            }
            set header 0
        }
        if {[regexp $pattern $line -> command delay clock options pin ports]} {
            lassign [dict get $arrival $clock $pin] early late
            if {[regexp {\s-max\M} $options]} {
                set latency $late
            } elseif {[regexp {\s-min\M} $options]} {
                set latency $early
            } else {
                error "views: '$line' has neither -min nor -max"
            }
            if {$command eq "set_output_delay"} {
                set latency [expr {-$latency}]
            }
            set line [format "%s %.4f -clock \[get_clocks {%s}\]%s%s" $command [expr {$delay + $latency}] $clock $options $ports]
            incr resolved
        }
        puts $output $line
    }
    close $output

    # Check the text
    set input [open $sdc_file]
    set text [read $input]
    close $input
    if {[regexp -line {^\s*source\M|/opt/|-reference_pin|at_mean_arrival|mean_clock_arrival} $text found]} {
        error "views: [file tail $sdc_file] still holds '$found'"
    }

    # Read the constraints in a fresh session
    # OpenSTA reads them with only the netlist and the kit's Liberty. Every error or warning fails
    # the views, except that axi_aclk has no path from clk, because the divider is outside the block.
    set check_script $build/views/check_${mode}_$corner.tcl
    set output [open $check_script w]
    puts $output "read_liberty $cell_lib"
    puts $output "read_liberty $sram_kit_lib"
    puts $output "read_verilog $check_netlist"
    puts $output "link_design $design_top"
    puts $output "read_sdc $sdc_file"
    puts $output "puts \"check: read [file tail $sdc_file]\""
    close $output
    if {[catch {exec sta -no_init -no_splash -threads 2 -exit $check_script 2>@1} report]} {
        error "views: OpenSTA stopped on [file tail $sdc_file]\n$report"
    }
    set faults {}
    foreach line [split $report \n] {
        if {[regexp {^(Error|Warning)} $line] && ![regexp {^Warning 1062: generated clock axi_clk source pin axi_aclk } $line]} {
            lappend faults $line
        }
    }
    if {[llength $faults] || ![string match "*check: read [file tail $sdc_file]*" $report]} {
        error "views: OpenSTA did not read [file tail $sdc_file] cleanly\n[join $faults \n]"
    }
    puts "flow: [file tail $sdc_file] written with $resolved port delays as numbers, and read alone by OpenSTA"
}

# Scan enable window

source [file join [file dirname [info script]] .. flow settings.tcl]
set sdc_file [file join [file dirname [info script]] .. constraints fef.sdc]

# Report a failure and stop
proc stop {message} {
    puts "scan_en: FAIL $message"
    exit 1
}

# Check the inputs
foreach name {SCAN_EN_CORNER SCAN_EN_VIEWS SCAN_EN_REPORT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set corner $::env(SCAN_EN_CORNER)
set views $::env(SCAN_EN_VIEWS)
set netlist_file $views/$design_top.v
set spef_file $views/${design_top}_$corner.spef
set cell_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach file [list $netlist_file $spef_file $cell_lib $sram_kit_lib $sdc_file] {
    if {![file readable $file] || [file size $file] == 0} {
        stop "cannot read $file"
    }
}
puts "scan_en: $corner from $views"

# Read the corner's libraries, the netlist and the parasitics
# The SRAM has only its typical view, which serves every corner.
foreach command [list [list read_liberty $cell_lib] [list read_liberty $sram_kit_lib] \
    [list read_verilog $netlist_file] [list link_design $design_top] [list read_spef $spef_file]] {
    if {[catch $command message]} {
        stop "[lindex $command 0] [file tail [lindex $command 1]]: $message"
    }
}
puts "scan_en: netlist and parasitics read"

# Tell whether a pin's net has a load
proc has_load {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}
}

# Check that every driver with a load has parasitics
# Tie cells, carry outputs and unused SRAM read pins drive nothing and are skipped. Any other
# driver without parasitics means that the netlist and the SPEF come from different layouts.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        stop "cannot find the driver $name that has no parasitics"
    }
    if {[has_load $pin]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    stop "[llength $unannotated] drivers with a load have no parasitics, such as [lindex $unannotated 0]"
}
puts "scan_en: every driver with a load has parasitics"

# Read the shift constraints
# The port budgets of the other ports are left against the ideal clock edge, because only
# paths from scan_en are read here.
set ::SIGNOFF_MODE shift
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Free scan_en and remove the sign-off margins
# Shift holds scan_en at 1 by case analysis, so it is released here and given an input delay
# of 0 against the rising edge of core_clk. test_mode stays at 1 as the shift constraints set it.
unset_case_analysis [get_ports scan_en]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0.0 -clock core_clk [get_ports scan_en]
puts "scan_en: shift constraints read, scan_en free, no derates and no uncertainty"

# Check that both clocks are in phase
set period ""
foreach clock {core_clk axi_clk} {
    set object [get_clocks -quiet $clock]
    if {$object eq ""} {
        stop "the constraints define no clock $clock"
    }
    set waveform [$object waveform]
    if {[lindex $waveform 0] != 0.0} {
        stop "$clock rises at [lindex $waveform 0] ns, not at 0"
    }
    if {$period eq ""} {
        set period [get_property $object period]
    } elseif {[get_property $object period] != $period} {
        stop "$clock has a period of [get_property $object period] ns against $period ns"
    }
}

# Read a number from the timer
proc timed {value what} {
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
        stop "no number for $what (got '$value')"
    }
    return $value
}

# Read a port's arrival from a path report
# The driving cell of the constraints stands outside the block, so a time at the block's pin
# is the arrival on the port's own line, after that cell.
proc port_arrival {text port what} {
    foreach line [split $text \n] {
        if {[regexp "^\\s*\\S+\\s+(\\S+)\\s+\[\\^v\]\\s+$port \\(in\\)\\s*$" $line -> time]} {
            return [timed $time "the arrival at $port in the report of $what"]
        }
    }
    stop "no line for the port $port in the report of $what"
}

# Find each clock's edge at its port
set clock_port [dict create core_clk clk axi_clk axi_aclk]
dict for {clock port} $clock_port {
    with_output_to_variable text [list report_checks -from [get_ports scan_en] -to [get_clocks $clock] \
        -path_delay min -format full_clock_expanded -digits 4]
    if {![string match "*slack*" $text]} {
        stop "no path from scan_en to a pin clocked by $clock"
    }
    dict set clock_edge $clock [port_arrival $text $port "the hold path to $clock"]
}

# Find scan_en's arrival at its port for each edge
foreach edge {rise fall} {
    with_output_to_variable text [list report_checks -${edge}_from [get_ports scan_en] \
        -path_delay min -digits 4]
    if {![string match "*slack*" $text]} {
        stop "no path from the $edge of scan_en"
    }
    dict set port_edge $edge [port_arrival $text scan_en "the hold path from the $edge of scan_en"]
}
puts "scan_en: arrivals at the clock ports and at scan_en read"

# Keep the extreme of a figure for a clock and for the whole block
proc keep {clock figure side value pin edge} {
    global window
    foreach group [list $clock all] {
        if {[dict exists $window $group $figure]} {
            set held [lindex [dict get $window $group $figure] 0]
            if {($side eq "max" && $value <= $held) || ($side eq "min" && $value >= $held)} {
                continue
            }
        }
        dict set window $group $figure [list $value $pin $edge]
    }
}

# Time every scan-enable pin from each edge of scan_en
# With no derates and one library the early and late delays are the same, so the first and
# last arrivals come from the hold and the setup paths. Each delay counts from its own port.
# Earliest change after a rising edge = max over pins of (clock delay + hold time - scan_en delay)
# Latest change before the next rising edge = max over pins of (scan_en delay + setup time - clock delay)
set window [dict create]
set reached [dict create]
foreach edge {rise fall} {
    set port [dict get $port_edge $edge]
    foreach delay {min max} {
        set paths [find_timing_paths -${edge}_from [get_ports scan_en] -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $paths]} {
            stop "no $delay path from the $edge of scan_en"
        }
        foreach path $paths {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            if {[catch {get_property $pin lib_pin_name} pin_name] || $pin_name ne "SCE"} {
                stop "scan_en reaches $name, which is not a scan-enable pin"
            }
            set clock [get_name [get_property $path endpoint_clock]]
            if {![dict exists $clock_port $clock]} {
                stop "$name is clocked by $clock"
            }
            dict set reached $name $clock
            set slack [timed [get_property $path slack] "the $delay slack at $name"]
            set arrival [timed [get_property [lindex [get_property $path points] end] arrival] \
                "the arrival at $name"]
            set port_offset [expr {$port - [dict get $clock_edge $clock]}]
            if {$delay eq "min"} {
                keep $clock first min [expr {$arrival - $port}] $name $edge
                keep $clock hold max [expr {$port_offset - $slack}] $name $edge
            } else {
                keep $clock last max [expr {$arrival - $port}] $name $edge
                keep $clock setup max [expr {$period - $slack - $port_offset}] $name $edge
            }
        }
        puts "scan_en: [llength $paths] $delay paths from the $edge of scan_en"
    }
}

# Check that scan_en reaches every scan-enable pin
set netlist_pins [get_pins -quiet */SCE]
if {[llength $netlist_pins] != [dict size $reached]} {
    stop "scan_en reaches [dict size $reached] of the [llength $netlist_pins] scan-enable pins"
}

# Write a line to the report and the log
set report [open $::env(SCAN_EN_REPORT) w]
proc say {text} {
    global report
    puts $report $text
    puts $text
}

# Write the window
say "Design $design_top, corner $corner, shift mode with scan_en free, parasitics from [file tail $spef_file]"
say "Both clocks at [format %g $period] ns in phase and propagated, no derates, no uncertainty"
say ""
say [format "Arrival at the ports after the driving cell (ns): clk %.3f, axi_aclk %.3f, scan_en rising %.3f, falling %.3f" \
    [dict get $clock_edge core_clk] [dict get $clock_edge axi_clk] \
    [dict get $port_edge rise] [dict get $port_edge fall]]
say ""
say "Times at the block's pins (ns), from the rising edge at each clock's port"
say "  first, last     delay of scan_en from its port to the scan-enable pins"
say "  change after    earliest change after a rising edge with no hold fault at any pin"
say "  change before   latest change, counted back from the next rising edge, that meets setup at every pin"
say [format "%-9s %6s %7s %7s %16s %16s" clock pins first last "change after" "change before"]
set counts [dict create core_clk 0 axi_clk 0]
dict for {name clock} $reached {
    dict incr counts $clock
}
dict set counts all [dict size $reached]
foreach group {core_clk axi_clk all} {
    if {![dict exists $window $group]} {
        stop "no pin clocked by $group"
    }
    say [format "%-9s %6d %7.3f %7.3f %16.3f %16.3f" $group [dict get $counts $group] \
        {*}[lmap figure {first last hold setup} { lindex [dict get $window $group $figure] 0 }]]
}
say ""
say "Pins that set the figures"
foreach figure {first last hold setup} {
    lassign [dict get $window all $figure] value name edge
    say [format "%-6s %7.3f  %-5s %s" $figure $value $edge $name]
}

# Report the paths that bound the window
set paths_file [file rootname $::env(SCAN_EN_REPORT)]_paths.rpt
set paths_report [open $paths_file w]
foreach figure {hold setup} delay {min max} {
    lassign [dict get $window all $figure] value name edge
    with_output_to_variable text [list report_checks -${edge}_from [get_ports scan_en] -to [get_pins $name] \
        -path_delay $delay -format full_clock_expanded -fields {slew capacitance fanout} -digits 3]
    puts $paths_report $text
}
close $paths_report

close $report
puts [format "scan_en: %s, pins reached %.3f to %.3f ns after the port, change from %.3f ns after an edge to %.3f ns before the next" \
    $corner {*}[lmap figure {first last hold setup} { lindex [dict get $window all $figure] 0 }]]
puts "scan_en: wrote $::env(SCAN_EN_REPORT)"

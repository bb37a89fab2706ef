# Timing model check

source [file join [file dirname [info script]] .. flow settings.tcl]

# Report a failure and stop
proc stop {message} {
    puts "models: FAIL $message"
    exit 1
}

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Check the inputs
set corner [setting MODEL_CORNER ""]
if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
    stop "MODEL_CORNER is '$corner', expected ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95"
}
set mode [setting MODEL_MODE func]
if {$mode ni {func shift}} {
    stop "MODEL_MODE is '$mode', expected func or shift"
}
if {$mode eq "func"} {
    set model_name ${design_top}_$corner
} else {
    set model_name ${design_top}_shift_$corner
}
set flow [setting MODEL_FLOW build/flow]
set model_file [setting MODEL_LIB $flow/views/handoff/$model_name.lib]
set spef_file [setting MODEL_SPEF $flow/views/handoff/${design_top}_$corner.spef]
set netlist_file [setting MODEL_NETLIST $flow/views/${design_top}_$corner.v]
set sdc_file [setting MODEL_SDC $flow/views/${design_top}_model_$corner.sdc]
set cell_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach file [list $model_file $spef_file $netlist_file $sdc_file $cell_lib $sram_kit_lib] {
    if {![file readable $file] || [file size $file] == 0} {
        stop "cannot read $file"
    }
}
puts "models: $mode at $corner, [file tail $model_file] against [file tail $netlist_file], [file tail $spef_file] and [file tail $sdc_file]"

# Arcs compared
# Tolerances are in ps. The check arcs and the early clock-to-output arcs must agree within the
# rounding of the parasitics and of the tables, 1.5 ps at worst. The late clock-to-output arcs
# and the minimum period rest on the writer's late path delays, which stand up to 13 ps above the
# timer's on long nets at ss, so they get 15 ps. A mixed corner, a driving cell on the clock port
# or the 5% derate each moves these arcs by 25 ps or more.
set check_tolerance 3.0
set late_tolerance 15.0
set checked_inputs {{lane0_data[20]} clk {s_axi_wdata[0]} axi_aclk}
set checked_outputs {out_valid clk}
set period_clocks [expr {$mode eq "shift" ? {clk axi_aclk} : {clk}}]

# Read the model
set input [open $model_file]
set model [read $input]
close $input
puts "models: read [file tail $model_file], [string length $model] characters"

# Read a library's header attribute
proc header_value {text name} {
    if {![regexp -line "^\\s*$name\\s*(?::|\\()\\s*\"?(\[^\";)\]+)" $text -> value]} {
        return ""
    }
    return [string trim $value]
}

# Check that the model is written for the corner and mode
set failures {}
set input [open $cell_lib]
set kit_header [read $input 20000]
close $input
set library [header_value $model library]
if {$library ne $model_name} {
    lappend failures "the model's library is '$library', expected $model_name"
}
foreach name {nom_voltage nom_temperature} {
    set model_value [header_value $model $name]
    set kit_value [header_value $kit_header $name]
    if {$model_value eq "" || $kit_value eq "" || $model_value != $kit_value} {
        lappend failures "the model's $name is '$model_value', the corner's kit library gives '$kit_value'"
    }
}

# Read the table templates
set templates {}
foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $model] {
    set axes {}
    foreach number {1 2} {
        if {[regexp "variable_$number : (\\w+)" $body -> variable] && [regexp "index_$number\\(\"(\[^\"\]*)\"" $body -> index]} {
            lappend axes $variable [split $index ,]
        }
    }
    dict set templates $name $axes
}
if {![dict size $templates]} {
    stop "no table template in [file tail $model_file]"
}

# Read the first entry of a table at the smallest slew and load
# The entry is taken only where each slew axis starts at 0 and each load axis at its least value.
proc first_entry {group table} {
    global templates
    set pattern [string map [list TABLE $table] {TABLE\((\w+)\) \{\s*values\("\s*([-0-9.eE+]+)}]
    if {![regexp $pattern $group -> template value]} {
        return ""
    }
    if {$template ne "scalar"} {
        if {![dict exists $templates $template]} {
            return ""
        }
        foreach {variable index} [dict get $templates $template] {
            if {[string match *transition $variable] && [lindex $index 0] != 0} {
                return ""
            }
            if {[string match *capacitance $variable] && [lindex $index 0] != [tcl::mathfunc::min {*}$index]} {
                return ""
            }
        }
    }
    return $value
}

# Read the timing groups of a pin
# Each group is a list of its related pin, its timing type, whether it is the early one (with an
# sdf_cond) and its text.
proc pin_groups {pin} {
    global model
    set start [string first "pin(\"$pin\") \{" $model]
    if {$start < 0} {
        return {}
    }
    set end [string first "\n    pin(" $model [expr {$start + 1}]]
    if {$end < 0} {
        set end [string length $model]
    }
    set text [string range $model $start $end]
    set groups {}
    set at [string first "timing() \{" $text]
    while {$at >= 0} {
        set next [string first "timing() \{" $text [expr {$at + 1}]]
        set group [string range $text $at [expr {$next < 0 ? [string length $text] : $next - 1}]]
        if {[regexp {related_pin : "([^"]+)"} $group -> related] && [regexp {timing_type : (\w+)} $group -> type]} {
            lappend groups [list $related $type [string match "*sdf_cond*" $group] $group]
        }
        set at $next
    }
    return $groups
}

# Read one model arc
proc model_arc {pin related type early table} {
    foreach group [pin_groups $pin] {
        lassign $group group_related group_type group_early text
        if {$group_related eq $related && $group_type eq $type && $group_early == $early} {
            return [first_entry $text $table]
        }
    }
    return ""
}

# Check that the constraints leave out the driving cells and the design's derate
set input [open $sdc_file]
set sdc_text [read $input]
close $input
if {[regexp -line {^\s*set_driving_cell\M} $sdc_text]} {
    lappend failures "[file tail $sdc_file] sets a driving cell, which the models leave out"
}
if {[regexp -line {^\s*set_timing_derate\M[^\[]*$} $sdc_text line]} {
    lappend failures "[file tail $sdc_file] keeps the design's derate ('[string trim $line]')"
}

# Read the libraries, the netlist and the parasitics
read_liberty $cell_lib
read_liberty $sram_kit_lib
read_verilog $netlist_file
link_design $design_top
read_spef $spef_file
puts "models: netlist and parasitics read"

# Read the constraints that the model was written from
# The port budgets are taken from the built tree, so the parasitics come first. The outputs get
# no load of their own, because the smallest load of the model's tables is the port net's own
# capacitance. A port load counts only once the parasitics are read again after it.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
foreach {port clock_port} $checked_outputs {
    set_load 0 [get_ports $port]
}
read_spef $spef_file
puts "models: $mode constraints read, outputs unloaded"

# Find the clock on a clock port
proc port_clock {port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} {
                return $clock
            }
        }
    }
    stop "no clock on port $port in the $::mode constraints"
}

# Time a check arc from an input
# The model's setup arc is the data delay from the port less the capture clock's delay plus the
# library's setup time, without uncertainty, the worst over the registers of that clock. The hold
# arc is the capture clock's delay plus the library's hold time less the data delay.
proc timed_check {port clock_port edge check} {
    set clock [get_name [port_clock $clock_port]]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set worst ""
    foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
            -group_path_count 1000 -endpoint_path_count 1] {
        set end_clock [get_property $path_end endpoint_clock]
        if {$end_clock in {"" NULL} || [get_name $end_clock] ne $clock || ![$path_end is_check]} {
            continue
        }
        set points [get_property $path_end points]
        set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - [get_property [lindex $points 0] arrival]}]
        set latency [sta::time_sta_ui [$path_end target_clk_delay]]
        set margin [sta::time_sta_ui [$path_end margin]]
        if {$check eq "setup"} {
            set arc [expr {$data - $latency + $margin}]
        } else {
            set arc [expr {$latency + $margin - $data}]
        }
        if {$worst eq "" || $arc > $worst} {
            set worst $arc
        }
    }
    return $worst
}

# Time the arrival at an output
# The arrival counts from the clock's edge at its port, as the model's clock-to-output arc does.
proc timed_arrival {port clock_port} {
    set clock [get_name [port_clock $clock_port]]
    with_output_to_variable report [list report_arrival -digits 6 [get_ports $port]]
    set number {(-?[0-9.]+)}
    if {![regexp "\\($clock \\^\\) r $number:$number f $number:$number" $report -> rise_early rise_late fall_early fall_late]} {
        return {}
    }
    return [list $rise_early $rise_late $fall_early $fall_late]
}

# Compare one arc
set file_failures [llength $failures]
set rows {}
proc compare {name model_value timed_value tolerance} {
    global rows failures
    set model_known [string is double -strict $model_value]
    set timed_known [string is double -strict $timed_value]
    if {!$model_known || !$timed_known} {
        set shown {}
        foreach value [list $model_value $timed_value] {
            if {[string is double -strict $value]} {
                lappend shown [format %.5f $value]
            } else {
                lappend shown -
            }
        }
        lappend rows [list $name {*}$shown - $tolerance MISSING]
        if {!$model_known} {
            lappend failures "$name: no arc in the model, or one that can't be read at zero slew and least load"
        }
        if {!$timed_known} {
            lappend failures "$name: the timer gives no such path"
        }
        return
    }
    set difference [expr {($model_value - $timed_value) * 1000.0}]
    set verdict pass
    if {abs($difference) > $tolerance} {
        set verdict FAIL
        lappend failures [format "%s: model %.5f ns, timing %.5f ns, %+.2f ps against %.1f ps" $name $model_value $timed_value $difference $tolerance]
    }
    lappend rows [list $name [format %.5f $model_value] [format %.5f $timed_value] [format %+.2f $difference] $tolerance $verdict]
}

# Compare the check arcs of the inputs
foreach {port clock_port} $checked_inputs {
    foreach check {setup hold} {
        foreach edge {rise fall} {
            set table [expr {$edge eq "rise" ? "rise_constraint" : "fall_constraint"}]
            compare "$check $port $edge vs $clock_port" [model_arc $port $clock_port ${check}_rising 0 $table] \
                [timed_check $port $clock_port $edge $check] $check_tolerance
        }
    }
    puts "models: $port timed"
}

# Compare the clock-to-output arcs
foreach {port clock_port} $checked_outputs {
    set arrival [timed_arrival $port $clock_port]
    foreach {edge table} {rise cell_rise fall cell_fall} {
        foreach {side early tolerance} [list early 1 $check_tolerance late 0 $late_tolerance] {
            set index [expr {($edge eq "fall") * 2 + ($side eq "late")}]
            compare "$clock_port to $port $edge, $side" [model_arc $port $clock_port rising_edge $early $table] \
                [lindex $arrival $index] $tolerance
        }
    }
    puts "models: $port timed"
}

# Compare the minimum periods
# The timer's minimum period is the period less the worst slack between registers of the clock,
# with its uncertainty, as in the model.
foreach clock_port $period_clocks {
    set clock [port_clock $clock_port]
    set period [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]
    compare "minimum period of $clock_port" [model_arc $clock_port $clock_port minimum_period 0 rise_constraint] \
        $period $late_tolerance
}

# Print the table
puts "models: table of $mode at $corner (ns, difference in ps)"
puts [format "models: %-38s %10s %10s %9s %6s  %s" arc model timing diff limit result]
foreach row $rows {
    puts [format "models: %-38s %10s %10s %9s %6s  %s" {*}$row]
}

# Time the clock-to-output arcs with the 5% derate
# The model is written without it. The figures show what the design's own derate would add.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach {port clock_port} $checked_outputs {
    set arrival [timed_arrival $port $clock_port]
    if {[llength $arrival] == 4} {
        puts [format "models: with the 5%% derate %s to %s rise %.5f early, %.5f late, fall %.5f early, %.5f late" $clock_port $port {*}$arrival]
    }
}

# Report the result
if {[llength $failures]} {
    foreach failure $failures {
        puts "models: FAIL $failure"
    }
    set failed_arcs [llength [lsearch -all -index end -not -exact $rows pass]]
    puts "models: FAIL [file tail $model_file] does not match the timing of $mode at $corner,\
        $failed_arcs of [llength $rows] arcs and $file_failures checks of the files failed"
    exit 1
}
puts "models: PASS [file tail $model_file] matches the timing of $mode at $corner in [llength $rows] arcs"

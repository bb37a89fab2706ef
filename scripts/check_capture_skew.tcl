# SRAM read capture skew

source [file join [file dirname [info script]] .. flow settings.tcl]
set sdc_file [file join [file dirname [info script]] .. constraints fef.sdc]

# Report a failure and stop
proc stop {message} {
    puts "capture_skew: FAIL $message"
    exit 1
}

# Read a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Bound on the capture clock's lead over the macro's clock, in ns
# Derived in doc/sram_read_access.rst, "Capture clock skew".
set bound [setting CAPTURE_SKEW_BOUND 0.947]
if {![string is double -strict $bound]} {
    stop "CAPTURE_SKEW_BOUND is '$bound', not a number"
}

# Macros, their read port and the capture registers of each
# Each queue reads its pair on port 0 and captures the 39 bits of its stored record, of which
# nothing reads the two lane bits (36 and 37) after the capture, so synthesis removes their
# registers. The output buffer reads on port 1 and captures 48 bits.
set expected {
    u_lane*.u_queue.u_sram_lo.u_macro 4 0 32
    u_lane*.u_queue.u_sram_hi.u_macro 4 0 5
    u_out_buffer.u_sram_lo.u_macro    1 1 32
    u_out_buffer.u_sram_hi.u_macro    1 1 16
}
set expected_macros 0
set expected_total 0
foreach {pattern macros port count} $expected {
    incr expected_macros $macros
    incr expected_total [expr {$macros * $count}]
}

# Check the inputs
set corner [setting CAPTURE_SKEW_CORNER ""]
if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
    stop "CAPTURE_SKEW_CORNER is '$corner', expected ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95"
}
set flow [setting CAPTURE_SKEW_FLOW build/flow]
set report_file [setting CAPTURE_SKEW_REPORT $flow/reports/capture_skew_$corner.rpt]
set layout_file $flow/final.def
set netlist_file $flow/views/handoff/$design_top.v
set spef_file $flow/views/handoff/${design_top}_$corner.spef
set cell_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach file [list $layout_file $netlist_file $spef_file $cell_lib $sram_kit_lib $sdc_file] {
    if {![file readable $file] || [file size $file] == 0} {
        stop "cannot read $file"
    }
}
foreach file [list $netlist_file $spef_file] {
    if {[file mtime $file] < [file mtime $layout_file]} {
        stop "[file tail $file] is older than [file tail $layout_file], so it was written from another layout"
    }
}
puts "capture_skew: $corner from $flow, bound $bound ns"

# Read the corner's libraries, the netlist and the parasitics
# The SRAM has only its typical view, which serves every corner.
foreach command [list [list read_liberty $cell_lib] [list read_liberty $sram_kit_lib] \
    [list read_verilog $netlist_file] [list link_design $design_top] [list read_spef $spef_file]] {
    if {[catch $command message]} {
        stop "[lindex $command 0] [file tail [lindex $command 1]]: $message"
    }
}
puts "capture_skew: netlist and parasitics read"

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
puts "capture_skew: every driver with a load has parasitics"

# Read the functional constraints with propagated clocks
# The derates of the constraints stay, so every arrival has an early and a late value.
set ::SIGNOFF_MODE func
if {[catch {read_sdc $sdc_file} message]} {
    stop "read_sdc [file tail $sdc_file]: $message"
}
set_propagated_clock [all_clocks]
puts "capture_skew: func constraints read, clocks propagated"

# Read a pin's early and late arrival of the rising core_clk edge
# An inverter in the tree turns that edge into a fall, which is taken where no rise arrives.
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set number {(-?[0-9.]+|---)}
    if {![regexp "\\(core_clk \\^\\) r $number:$number f $number:$number" $text -> rise_early rise_late fall_early fall_late]} {
        stop "no arrival of the rising core_clk edge at [get_full_name $pin]"
    }
    if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
        return [list $rise_early $rise_late]
    }
    if {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
        return [list $fall_early $fall_late]
    }
    stop "no early and late arrival of the rising core_clk edge at [get_full_name $pin]"
}

# List the clock pins from the clock port to a pin
# Each step goes back to the driver of the pin's net and on through the driving cell's one
# input that carries a clock.
proc clock_path {pin} {
    set path [list [get_full_name $pin]]
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            stop "[get_full_name $pin] has no net on its way back to the clock port"
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            set ports [get_ports -quiet -of_objects $net]
            if {[llength $ports] != 1 || [get_full_name $ports] ne "clk"} {
                stop "the clock net [get_full_name $net] has neither a driving cell nor the port clk"
            }
            lappend path clk
            return [lreverse $path]
        }
        if {[llength $drivers] != 1} {
            stop "the clock net [get_full_name $net] has [llength $drivers] drivers"
        }
        lappend path [get_full_name $drivers]
        set inputs {}
        foreach input [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"] {
            if {[sta::is_clock $input]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            stop "[get_full_name $drivers] is driven through [llength $inputs] clock inputs, expected one"
        }
        set pin [lindex $inputs 0]
        lappend path [get_full_name $pin]
    }
}

# Find the last pin that two clock paths share
proc common_pin {first second} {
    set common ""
    foreach a $first b $second {
        if {$a ne $b} {
            break
        }
        set common $a
    }
    if {$common eq ""} {
        stop "the clock paths to [lindex $first end] and [lindex $second end] share no pin"
    }
    return $common
}

# Read the arrival at a pin or port by name
proc named_arrival {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    return [rise_arrival $pin]
}

# List the registers' data and clock pins
set register_data [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
    dict set register_data [get_full_name $pin] 1
}
set register_clock [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock [get_full_name [get_cells -of_objects $pin]] $pin
}
if {![dict size $register_clock]} {
    stop "the netlist has no edge-triggered register"
}

# Find the register pins that a data pin drives
# Buffers and inverters that repair may put on the read net are followed to their loads, and
# antenna diodes, which have no output, are passed over. Any other load means that the read
# data is not registered at once, as the RTL has it.
proc data_loads {pin} {
    global register_data
    set found {}
    set drivers [list $pin]
    while {[llength $drivers]} {
        set drivers [lassign $drivers driver]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set lib_cell [get_property $cell liberty_cell]
            set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
            if {![llength $outputs]} {
                continue
            }
            if {[dict exists $register_data [get_full_name $load]]} {
                lappend found $load
            } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                lappend drivers {*}$outputs
            } else {
                stop "[get_full_name $pin] reaches [get_full_name $load] of a [get_property $cell ref_name], which is neither a register nor a buffer"
            }
        }
    }
    return $found
}

# Find the macros
set macros [get_cells -quiet -filter "ref_name == $sram_master" *]
if {[llength $macros] != $expected_macros} {
    stop "the netlist holds [llength $macros] $sram_master macros, expected $expected_macros"
}
set names [lmap macro $macros { get_full_name $macro }]
foreach {pattern count port bits} $expected {
    set matched [llength [lsearch -all -glob $names $pattern]]
    if {$matched != $count} {
        stop "$matched macros match $pattern, expected $count"
    }
}

# Find each macro's capture registers and time their clocks
# The skew of a register is its clock pin's arrival less that of the macro's clock pin of the
# port that it reads. The worst pairs the register's late arrival with the macro's early one.
# The spread between early and late at the last pin that both clock paths share is taken off,
# because one edge can't be early and late there at once, as in the timer's own hold check.
set captured [dict create]
set spread [dict create]
set results {}
set total 0
foreach macro $macros {
    set name [get_full_name $macro]
    set row ""
    foreach {pattern macro_count port count} $expected {
        if {[string match $pattern $name]} {
            set row [list $port $count]
        }
    }
    if {$row eq ""} {
        stop "no capture registers are expected at $name"
    }
    lassign $row port count

    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == clk$port"]
    lassign [rise_arrival $clock_pin] macro_early macro_late
    set macro_path [clock_path $clock_pin]
    set registers 0
    set worst ""
    foreach data_pin [get_pins -of_objects $macro -filter "direction == output"] {
        set pin_name [get_property $data_pin lib_pin_name]
        if {![regexp {^dout([01])\[\d+\]$} $pin_name -> data_port]} {
            continue
        }
        set loads [data_loads $data_pin]
        if {$data_port != $port} {
            if {[llength $loads]} {
                stop "$name/$pin_name drives a register, but the RTL reads this macro on port $port"
            }
            continue
        }
        if {![has_load $data_pin]} {
            continue
        }
        if {[llength $loads] != 1} {
            stop "$name/$pin_name reaches [llength $loads] register pins, expected one"
        }
        set load [lindex $loads 0]
        set cell [get_cells -of_objects $load]
        set cell_name [get_full_name $cell]
        if {[get_property $load lib_pin_name] ne "D" || ![string match *u_capture* $cell_name]} {
            stop "$name/$pin_name reaches [get_full_name $load], not the D pin of a u_capture register"
        }
        if {[dict exists $captured $cell_name]} {
            stop "$cell_name captures both [dict get $captured $cell_name] and $name/$pin_name"
        }
        dict set captured $cell_name $name/$pin_name
        set register_pin [dict get $register_clock $cell_name]
        lassign [rise_arrival $register_pin] register_early register_late
        set common [common_pin $macro_path [clock_path $register_pin]]
        if {![dict exists $spread $common]} {
            lassign [named_arrival $common] common_early common_late
            dict set spread $common [expr {$common_late - $common_early}]
        }
        set credit [dict get $spread $common]
        set skew [expr {$register_late - $macro_early - $credit}]
        set same_side [expr {max($register_late - $macro_late, $register_early - $macro_early)}]
        if {$worst eq "" || $skew > [lindex $worst 0]} {
            set worst [list $skew $same_side $credit $register_early $register_late $cell_name $common]
        }
        incr registers
    }
    if {!$registers} {
        stop "$name has no capture register"
    }
    if {$registers != $count} {
        stop "$name has $registers capture registers, expected $count"
    }
    incr total $registers
    lappend results [list $name $port $registers $macro_early $macro_late {*}$worst]
    puts [format "capture_skew: %-34s clk%d, %2d registers, worst skew %+.3f ns" $name $port $registers [lindex $worst 0]]
}

# Check the count against the RTL
if {$total != $expected_total} {
    stop "$total capture registers found, expected $expected_total"
}
set bank_registers [llength [dict keys [dict filter $register_clock key *u_capture.*]]]
if {$bank_registers != $total} {
    stop "the u_capture banks hold $bank_registers registers, of which $total take read data"
}

# Write a line to the report and the log
set report [open $report_file w]
proc say {text} {
    global report
    puts $report $text
    puts $text
}

# Write the skew of each macro
say "Design $design_top, corner $corner, func constraints with their derates, clocks propagated, parasitics from [file tail $spef_file]"
say "Skew is the capture register's clock arrival less the macro's at the clock pin of its read port (ns)"
say "  skew        register late less macro early, less the early-to-late spread at the last shared clock pin"
say "  same side   late less late or early less early, whichever is larger"
say ""
say [format "%-34s %4s %4s %17s %17s %7s %7s %9s" macro pin regs "macro early:late" "reg early:late" spread skew "same side"]
set overall ""
foreach result [lsort -index 0 $results] {
    lassign $result name port registers macro_early macro_late skew same_side credit register_early register_late
    say [format "%-34s clk%d %4d %8.3f:%-8.3f %8.3f:%-8.3f %7.3f %+7.3f %+9.3f" $name $port $registers \
        $macro_early $macro_late $register_early $register_late $credit $skew $same_side]
    if {$overall eq "" || $skew > [lindex $overall 0]} {
        set overall [list $skew $name]
    }
}
say ""
say "Worst register of each macro and the last clock pin that its path shares with the macro's"
foreach result [lsort -index 0 $results] {
    lassign $result name port registers macro_early macro_late skew same_side credit register_early register_late cell_name common
    say [format "%-34s %s, %s" $name $cell_name $common]
}
say ""
lassign $overall worst_skew worst_macro
set verdict [expr {$worst_skew > $bound ? "FAIL" : "PASS"}]
say [format "%s: worst skew %+.3f ns at %s against the bound of %.3f ns, %d capture registers at %d macros" \
    $verdict $worst_skew $worst_macro $bound $total [llength $results]]
close $report
puts [format "capture_skew: %s %s, worst skew %+.3f ns at %s against %.3f ns, %d capture registers" \
    $verdict $corner $worst_skew $worst_macro $bound $total]
puts "capture_skew: wrote $report_file"
if {$verdict eq "FAIL"} {
    exit 1
}

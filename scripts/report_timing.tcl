# SRAM read paths and clock trees

source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads

# Report a failure and stop
proc stop {message} {
    puts "timing: FAIL $message"
    exit 1
}

# Check the inputs
foreach name {TIMING_CORNER TIMING_NETLIST TIMING_SPEF TIMING_REPORT FLOW_SDC FLOW_SRAM_LIB} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set corner $::env(TIMING_CORNER)
set netlist_file $::env(TIMING_NETLIST)
set spef_file $::env(TIMING_SPEF)
set cell_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach file [list $netlist_file $spef_file $cell_lib $sram_lef $::env(FLOW_SDC) $::env(FLOW_SRAM_LIB)] {
    if {![file readable $file] || [file size $file] == 0} {
        stop "cannot read $file"
    }
}

# Match the corner to its check
# The read paths' setup and the clock trees are reported at the slow corner, their hold at the
# fast corner.
set corner_check [dict create ss_100C_1v60 setup ff_n40C_1v95 hold]
if {![dict exists $corner_check $corner]} {
    stop "unknown corner $corner, expected one of [join [dict keys $corner_check] {, }]"
}
set check [dict get $corner_check $corner]
puts "timing: $check at $corner from [file tail $spef_file]"

# Read the corner's libraries and the final netlist
# The SRAM has only its typical view, which serves every corner. The constraints derate its
# cell delays by 10% each way.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $::env(FLOW_SRAM_LIB)
read_verilog $netlist_file
link_design $design_top

# Read the parasitics and the functional constraints
# The port budgets are taken from the built tree, which is timed only with the parasitics in
# place. The port loads of the constraints count only once the parasitics are read after them.
read_spef $spef_file
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(FLOW_SDC)
read_spef $spef_file
set_propagated_clock [all_clocks]
puts "timing: netlist, parasitics and func constraints read"

# Tell whether a pin's net has a load
# An unconnected pin gives the net NULL.
proc has_load {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}
}

# Check that every driver with a load has parasitics
# The timer lists several hundred drivers without parasitics, which are tie cells, carry
# outputs and unused SRAM read pins that drive nothing. A netlist that the parasitics don't
# match shows up here.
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
puts "timing: every driver with a load has parasitics"

# Write a line to the report and the log
set report [open $::env(TIMING_REPORT) w]
proc say {text} {
    global report
    puts $report $text
    puts $text
}

# Read a number from the timer
proc timed {value what} {
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
        stop "no number for $what (got '$value')"
    }
    return $value
}

say "Design $design_top, corner $corner, func mode, clocks propagated, parasitics from [file tail $spef_file]"
say ""

# Find the worst read path of each macro
# A read pin counts when its net has a load. The read data leaves the macro after the falling
# edge, so the capture register closes setup in half a cycle.
set delay [dict get {setup max hold min} $check]
set srams [lsort [lmap cell [get_cells -filter "ref_name == $sram_master"] { get_full_name $cell }]]
if {![llength $srams]} {
    stop "no $sram_master in the netlist"
}
say "SRAM read paths, worst $check slack (ns)"
say [format "%-36s %5s %9s %8s  %-12s %s" macro pins endpoints slack start endpoint]
set missing {}
set worst ""
foreach sram $srams {
    set read_pins {}
    foreach pin [get_pins -of_objects [get_cells $sram] -filter "direction == output"] {
        if {[has_load $pin]} {
            lappend read_pins $pin
        }
    }
    if {![llength $read_pins]} {
        say [format "%-36s %5d %9s %8s" $sram 0 - "no pin"]
        lappend missing $sram
        continue
    }
    set paths [find_timing_paths -through $read_pins -path_delay $delay -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        say [format "%-36s %5d %9d %8s" $sram [llength $read_pins] 0 "no path"]
        lappend missing $sram
        continue
    }
    set path [lindex $paths 0]
    set slack [timed [get_property $path slack] "the $check slack of $sram"]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    say [format "%-36s %5d %9d %8.3f  %-12s %s" $sram [llength $read_pins] [llength $paths] $slack \
        [file tail $start] $end]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $sram $end]
    }
}
if {[llength $missing]} {
    stop "no read path from [join $missing {, }]"
}
say ""
say [format "Worst read path %.3f ns, from %s to %s" {*}$worst]
puts "timing: read paths of [llength $srams] macros reported"

# Report the worst read path in full
report_checks -through [get_pins [lindex $worst 1]/dout*] -path_delay $delay \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
    > [file rootname $::env(TIMING_REPORT)]_path.rpt

# Measure the clock trees
# A pin's arrival is the mean of its early and late arrival, so that the 5% derate of the
# constraints cancels out. The macros capture on the rising edge and send read data on the
# falling one, so their pins are given at both edges. The clock gates are not sinks.
if {$check eq "setup"} {
    say ""
    say "Clock insertion delay at the clock pins (ns), ss corner, mean of early and late arrival"
    say [format "%-9s %-22s %6s %7s %7s %7s %7s" clock pins count min mean max skew]
    foreach clock {core_clk axi_clk} {
        set period [timed [get_property [get_clocks $clock] period] "the period of $clock"]
        set sinks [dict create registers {} "SRAM, rising edge" {} "SRAM, falling edge" {}]
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set name [get_full_name $pin]
            set early [timed [get_property $pin arrival_min_rise] "the early arrival at $name"]
            set late [timed [get_property $pin arrival_max_rise] "the late arrival at $name"]
            set arrival [expr {($early + $late) / 2.0}]
            if {[get_property [$pin instance] ref_name] ne $sram_master} {
                dict lappend sinks registers $arrival
                continue
            }
            dict lappend sinks "SRAM, rising edge" $arrival
            set early [timed [get_property $pin arrival_min_fall] "the early falling arrival at $name"]
            set late [timed [get_property $pin arrival_max_fall] "the late falling arrival at $name"]
            dict lappend sinks "SRAM, falling edge" [expr {($early + $late) / 2.0 - $period / 2.0}]
        }
        if {![llength [dict get $sinks registers]]} {
            stop "$clock reaches no register"
        }
        dict for {kind arrivals} $sinks {
            if {![llength $arrivals]} {
                continue
            }
            set least [tcl::mathfunc::min {*}$arrivals]
            set most [tcl::mathfunc::max {*}$arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            say [format "%-9s %-22s %6d %7.3f %7.3f %7.3f %7.3f" $clock $kind [llength $arrivals] \
                $least $mean $most [expr {$most - $least}]]
        }
    }
    puts "timing: clock trees reported"
}

close $report
puts "timing: wrote $::env(TIMING_REPORT)"

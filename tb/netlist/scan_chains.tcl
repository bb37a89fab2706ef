# Scan chain trace

lassign $argv netlist args_file
if {$netlist eq "" || $args_file eq ""} {
    puts stderr "usage: tclsh scan_chains.tcl NETLIST ARGS_FILE"
    exit 2
}

# Read the netlist without comments
set handle [open $netlist]
set text [read $handle]
close $handle
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text

# Cells that pass the scan data or the clock on
set forward_cells {__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+|probe_p|probec_p)_\d+$}
set inverting_cells {__(inv|clkinv|clkinvlp|bufinv)_\d+$}
set clock_gate_cells {__s?dlclkp_\d+$}

proc bare {name} {
    string trimleft [string trim $name] "\\"
}

# Index scan flops, buffers, inverters and clock gates
# Each net keeps its loads as {instance pin} pairs. An assign counts as a buffer.
set scan_width 0
set scan_flops {}
set assign_count 0
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^input\s*\[(\d+):0\]\s*scan_in\M} $statement -> msb]} {
        set scan_width [expr {$msb + 1}]
        continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
        set instance "assign#[incr assign_count]"
        set cell($instance) assign
        set pins($instance) [dict create A [bare $source] X [bare $target]]
        dict lappend loads [bare $source] [list $instance A]
        set driver([bare $target]) [list $instance X]
        continue
    }
    if {![regexp {^(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master instance body]} {
        continue
    }
    set is_scan [string match {*.SCD(*} $body]
    set is_forward [regexp $forward_cells $master]
    set is_inverting [regexp $inverting_cells $master]
    set is_gate [regexp $clock_gate_cells $master]
    if {!($is_scan || $is_forward || $is_inverting || $is_gate)} {
        continue
    }
    set instance [bare $instance]
    set cell($instance) $master
    set connections [dict create]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)} $body] {
        dict set connections $pin [bare $net]
    }
    set pins($instance) $connections
    if {$is_scan} {
        lappend scan_flops $instance
        if {[dict exists $connections SCD]} {
            dict lappend loads [dict get $connections SCD] [list $instance SCD]
        }
    }
    if {$is_forward || $is_inverting} {
        if {[dict exists $connections A]} {
            dict lappend loads [dict get $connections A] [list $instance A]
        }
    }
    foreach output {X Y Q Q_N GCLK} {
        if {[dict exists $connections $output]} {
            set driver([dict get $connections $output]) [list $instance $output]
        }
    }
}
if {![info exists loads]} {
    set loads [dict create]
}
puts "scan chains: [llength $scan_flops] scan flops in [file tail $netlist]"
if {$scan_width == 0} {
    puts "scan chains: FAIL, no scan_in port found"
    exit 1
}

# Scan inputs and ports that a net reaches through buffers and inverters
# The result is a list of {kind name polarity}, with kind flop or port.
proc reach {net polarity} {
    global loads cell pins forward_cells
    set found {}
    set queue [list [list $net $polarity]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net polarity
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[regexp {^scan_out\[\d+\]$} $net]} {
            lappend found [list port $net $polarity]
        }
        if {![dict exists $loads $net]} {
            continue
        }
        foreach load [dict get $loads $net] {
            lassign $load instance pin
            if {$pin eq "SCD"} {
                lappend found [list flop $instance $polarity]
                continue
            }
            set master $cell($instance)
            # Antenna repair leaves some buffers with their outputs open, as loads alone.
            if {$master eq "assign" || [regexp $forward_cells $master]} {
                if {[dict exists $pins($instance) X]} {
                    lappend queue [list [dict get $pins($instance) X] $polarity]
                }
            } elseif {[dict exists $pins($instance) Y]} {
                lappend queue [list [dict get $pins($instance) Y] [expr {!$polarity}]]
            }
        }
    }
    return $found
}

# Clock port behind a clock pin
proc clock_port {net} {
    global driver cell pins clock_gate_cells port_of
    if {[info exists port_of($net)]} {
        return $port_of($net)
    }
    set port unknown
    if {![info exists driver($net)]} {
        set port $net
    } else {
        lassign $driver($net) instance pin
        set master $cell($instance)
        set connections $pins($instance)
        if {[regexp $clock_gate_cells $master] && [dict exists $connections CLK]} {
            set port [clock_port [dict get $connections CLK]]
        } elseif {$pin in {X Y} && [dict exists $connections A]} {
            set port [clock_port [dict get $connections A]]
        }
    }
    set port_of($net) $port
    return $port
}

# Follow each chain from scan_in to scan_out
# A chain that breaks, forks, crosses to another port or mixes clock domains fails.
set failures 0
set on_chain [dict create]
set arguments {}
for {set chain 0} {$chain < $scan_width} {incr chain} {
    set net "scan_in\[$chain\]"
    set polarity 0
    set order {}
    set domains [dict create]
    set result ""
    while {$result eq ""} {
        set targets [reach $net $polarity]
        if {[llength $order]} {
            set last [lindex $order end]
            if {[dict exists $pins($last) Q_N]} {
                lappend targets {*}[reach [dict get $pins($last) Q_N] [expr {!$polarity}]]
            }
        }
        if {[llength $targets] == 0} {
            set result "broken after [llength $order] flops: net $net reaches no scan input and no scan_out"
            break
        }
        if {[llength $targets] > 1} {
            set result "forks after [llength $order] flops: net $net reaches [join [lmap target $targets {lindex $target 1}] {, }]"
            break
        }
        lassign [lindex $targets 0] kind name polarity
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} {
                set result "crosses to $name after [llength $order] flops"
            } else {
                set result done
            }
            break
        }
        if {[dict exists $on_chain $name]} {
            set result "meets $name again, which chain [dict get $on_chain $name] holds"
            break
        }
        dict set on_chain $name $chain
        lappend order $name
        if {[dict exists $pins($name) CLK]} {
            dict incr domains [clock_port [dict get $pins($name) CLK]]
        } else {
            dict incr domains unknown
        }
        set net [expr {[dict exists $pins($name) Q] ? [dict get $pins($name) Q] : ""}]
    }
    set length [llength $order]
    set domain_list [join [dict keys $domains] ,]
    if {$result ne "done"} {
        puts "scan chains: chain $chain FAIL, $result"
        incr failures
        continue
    }
    if {[dict size $domains] != 1} {
        puts "scan chains: chain $chain FAIL, clock domains mixed ([join [dict keys $domains] {, }])"
        incr failures
    }
    puts [format "scan chains: chain %2d, %5d flops, %s, %s, from %s to %s" $chain $length $domain_list \
        [expr {$polarity ? "inverted" : "true"}] [lindex $order 0] [lindex $order end]]
    lappend arguments "+chain_length_$chain=$length" "+chain_inverted_$chain=$polarity"
}

# Account for every scan flop
set loose {}
foreach flop $scan_flops {
    if {![dict exists $on_chain $flop]} {
        lappend loose $flop
    }
}
if {[llength $loose]} {
    puts "scan chains: FAIL, [llength $loose] scan flops on no chain, first [lindex $loose 0]"
    incr failures
}
puts "scan chains: [dict size $on_chain] flops on $scan_width chains"

if {$failures} {
    puts "scan chains: FAIL, $failures faults"
    exit 1
}
set handle [open $args_file w]
puts $handle [join $arguments \n]
close $handle
puts "scan chains: lengths written to $args_file"

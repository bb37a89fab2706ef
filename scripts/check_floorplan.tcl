# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]
set def_file $::env(CHECK_DEF)
set netlist_file $::env(CHECK_NETLIST)
puts "check: $def_file"
foreach file [list $def_file $netlist_file] {
    if {![file readable $file]} {
        puts "check: FAIL cannot read $file"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Report one violation
proc fail {message} {
    global failures
    puts "check: FAIL $message"
    incr failures
}

# Overlap of two boxes in microns
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Box of an odb rectangle in microns
proc microns {box} {
    global dbu
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

set die [microns [$block getDieArea]]
set core [microns [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set keepout [list [expr {$core_x1 - $keepout_size}] [expr {$core_y1 - $keepout_size}] $core_x1 $core_y1]

# Outline
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
puts [format "check: die %.2f x %.2f um, aspect %.4f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]
if {abs($aspect - $outline_aspect) > 0.001} {
    fail [format "outline aspect %.4f, planned %.2f" $aspect $outline_aspect]
}

# Macros, their orientation and channels
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    fail "[llength $macros] macros, ten planned"
}
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        fail "macro [$inst getName] is turned $orient"
    }
    set box [microns [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    foreach gap [list [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}] [expr {$core_x1 - $x1}] [expr {$core_y1 - $y1}]] {
        if {$gap < $edge_channel - 0.01} {
            fail [format "macro %s stands %.2f um from a core edge" [$inst getName] $gap]
        }
    }
    if {[overlaps $box $keepout]} {
        fail "macro [$inst getName] enters the keep-out"
    }
    lassign $keepout kx0 ky0 kx1 ky1
    set gap [expr {max($kx0 - $x1, $ky0 - $y1, $x0 - $kx1, $y0 - $ky1)}]
    if {$gap < $macro_channel - 0.01} {
        fail [format "macro %s stands %.2f um from the keep-out" [$inst getName] $gap]
    }
}
foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} {
            continue
        }
        lassign [microns [$a getBBox]] ax0 ay0 ax1 ay1
        lassign [microns [$b getBBox]] bx0 by0 bx1 by1
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {max($gap_x, $gap_y) < $macro_channel - 0.01} {
            fail [format "channel between %s and %s is %.2f um" [$a getName] [$b getName] [expr {max($gap_x, $gap_y)}]]
        }
    }
}
puts "check: [llength $macros] macros looked at"

# Utilization by the plan's definition
# The synthesized netlist's standard-cell area over the core less each macro with its halo
# and less the keep-out.
set cell_area 0.0
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(sky130_fd_sc_hd__\w+)\s} $line -> name]} {
        set master [[ord::get_db] findMaster $name]
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}
close $netlist
set placeable [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_size ** 2}]
foreach inst $macros {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set placeable [expr {$placeable - ($x1 - $x0 + 2 * $macro_halo) * ($y1 - $y0 + 2 * $macro_halo)}]
}
set utilization [expr {100 * $cell_area / $placeable}]
puts [format "check: synthesized cell area %.0f um2, placeable %.0f um2, utilization %.2f%%" $cell_area $placeable $utilization]
if {$utilization < 100 * $target_utilization - 1 || $utilization > 100 * $target_utilization + 1} {
    fail [format "utilization %.2f%%, planned %.0f%% within one point" $utilization [expr {100 * $target_utilization}]]
}

# Cells in the keep-out
set intruders 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [microns [$inst getBBox]] $keepout]} {
        fail "cell [$inst getName] in the keep-out"
        incr intruders
    }
}
puts "check: $intruders cells in the keep-out"

# Movable cells in the macro halos
# The halos are soft, so the count is reported and not judged.
set halo_cells 0
set halos [lmap inst $macros {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
}]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set box [microns [$inst getBBox]]
    foreach halo $halos {
        if {[overlaps $box $halo]} {
            incr halo_cells
            break
        }
    }
}
puts "check: $halo_cells movable cells in the macro halos"

# Pins on their edges and layers
set sides {
    lane* west out_* east s_axi_* north att_* north axi_* north
    clk south rst_n south test_mode south scan_* south
}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni [list $pin_layer_vertical $pin_layer_horizontal]} {
                fail "pin $name on $layer"
            }
            lassign [microns $box] x0 y0 x1 y1
            set found ""
            if {$x0 <= $die_x0 + 0.01} {
                set found west
            } elseif {$x1 >= $die_x1 - 0.01} {
                set found east
            } elseif {$y1 >= $die_y1 - 0.01} {
                set found north
            } elseif {$y0 <= $die_y0 + 0.01} {
                set found south
            }
            if {$side eq ""} {
                fail "port $name has no planned edge"
            } elseif {$found ne $side} {
                fail "pin $name on the [expr {$found eq {} ? {inside} : $found}] edge, planned $side"
            }
        }
    }
    incr pin_count
}
puts "check: $pin_count signal pins looked at"

# Wires in the keep-out and signal layers
# Routed wires are read from the DEF's nets, special nets included, point by point.
set section ""
set in_keepout 0
set high_layers 0
set def [open $def_file]
while {[gets $def line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS)\s} $line -> section]} {
        continue
    }
    if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq ""} {
        continue
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> net_name]} {
        continue
    }
    if {![regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)(.*)$} $line -> layer rest]} {
        continue
    }
    if {$section eq "NETS" && ($layer eq "met5" || [string match *via4* $rest])} {
        fail "signal net $net_name uses met5"
        incr high_layers
    }
    set points [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)} $rest]
    set x ""
    set y ""
    foreach {match px py} $points {
        set last [list $x $y]
        if {$px ne "*"} {
            set x [expr {$px / $dbu}]
        }
        if {$py ne "*"} {
            set y [expr {$py / $dbu}]
        }
        lassign $last lx ly
        if {$lx eq "" || $ly eq ""} {
            set lx $x
            set ly $y
        }
        set segment [list [expr {min($x, $lx)}] [expr {min($y, $ly)}] [expr {max($x, $lx)}] [expr {max($y, $ly)}]]
        if {$x ne "" && $y ne "" && [overlaps $segment [list {*}[lrange $keepout 0 1] $die_x1 $die_y1]]} {
            fail "$section $net_name has a wire on $layer in the keep-out at $x $y"
            incr in_keepout
            break
        }
    }
}
close $def
puts "check: $in_keepout wires in the keep-out, $high_layers signal wires above $top_signal_layer"

# Scan chains
# A chain runs from scan_in[i] through SCD pins, buffers and inverters to scan_out[i]. Every
# flop of a chain must trace its clock to the same port, and the last must not be the first
# stage of a synchronizer.
source [file join [file dirname [info script]] .. flow scan.tcl]

# Nets that a net reaches through buffers and inverters
proc buffered_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {__(clk)?(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $found} {
                    lappend found [$out getNet]
                }
            }
        }
    }
    return $found
}

set chains 0
set lengths [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is not connected"
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set domains {}
    set complete 0
    set problem ""
    while {$problem eq ""} {
        set reached [buffered_nets $net]
        set next {}
        foreach candidate $reached {
            foreach port [$candidate getBTerms] {
                if {[$port getName] eq "scan_out\[$chain\]"} {
                    set complete 1
                }
            }
            foreach iterm [$candidate getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend next [$iterm getInst]
                }
            }
        }
        if {$complete} {
            if {[llength $next]} {
                set problem "reaches scan_out\[$chain\] and another flop at once"
            }
            break
        }
        if {[llength $next] != 1} {
            set problem "forks or stops after [llength $flops] flops"
            break
        }
        set inst [lindex $next 0]
        if {$inst in $flops} {
            set problem "loops back after [llength $flops] flops"
            break
        }
        lappend flops $inst
        set domain [flop_clock $inst]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set problem "stops at [$inst getName], whose output is not connected"
        }
    }
    if {$problem eq "" && ![llength $flops]} {
        set problem "holds no flop"
    }
    if {$problem eq "" && ([llength $domains] != 1 || [lindex $domains 0] eq "")} {
        set problem "mixes the clock domains [join $domains {, }]"
    }
    if {$problem eq "" && [regexp {_sync\.stage1\M} [[lindex $flops end] getName]]} {
        set problem "ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    if {$problem ne ""} {
        fail "scan chain $chain $problem"
        continue
    }
    puts "check: scan chain $chain, [llength $flops] flops on [lindex $domains 0]"
    dict lappend lengths [lindex $domains 0] [llength $flops]
    if {($chain == $scan_chains - 1) != ([lindex $domains 0] eq "axi_aclk")} {
        fail "scan chain $chain is on [lindex $domains 0], but the constraints time only the last chain on axi_aclk"
    }
    incr chains
}
dict for {domain counts} $lengths {
    puts "check: [llength $counts] chains on $domain, [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops"
}
if {![dict exists $lengths axi_aclk]} {
    fail "no scan chain on axi_aclk"
}
puts "check: $chains scan chains complete of $scan_chains"

if {$failures} {
    puts "check: $failures violations"
    exit 1
}
puts "check: floorplan holds"
exit 0

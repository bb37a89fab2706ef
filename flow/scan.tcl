# Scan insertion

# Swap every flip-flop for its scan twin
# The twin keeps the instance's name, connections and placement group. SCE joins scan_en.
# SCD is wired back to the flop's own output, so that it holds in shift, until the chains are
# stitched; this adds no cell and no net of thousands of pins ahead of the first placement.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^sky130_fd_sc_hd__(e?)(df\w+)$} [$master getName] -> enable rest]} {
            continue
        }
        set twin [$db findMaster sky130_fd_sc_hd__s$enable$rest]
        if {$twin eq "NULL"} {
            error "scan: [$master getName] of [$inst getName] has no scan twin"
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        if {![dict exists $nets Q]} {
            set net [odb::dbNet_create $block ${name}_q]
            [$inst findITerm Q] connect $net
            dict set nets Q $net
        }
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect [dict get $nets Q]
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped for their scan twins"
    return $swapped
}

# Clock domain of a flip-flop or clock net
# The clock is traced back through buffers, inverters and clock gates to its port, and the
# port's name is returned. An empty result means that the trace stopped at another cell.
proc clock_source {net} {
    global clock_sources
    set name [$net getName]
    if {[info exists clock_sources($name)]} {
        return $clock_sources($name)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|inv)_} $master]} {
                set input [[$inst findITerm A] getNet]
            } elseif {[regexp {__s?dlclkp_} $master]} {
                set input [[$inst findITerm CLK] getNet]
            } else {
                break
            }
            if {$input ne "NULL"} {
                set source [clock_source $input]
            }
            break
        }
    }
    set clock_sources($name) $source
    return $source
}

proc flop_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    clock_source $net
}

# Cut a set of flops into compact regions
# Each cut goes across the longer side, in proportion to the chains on each side.
proc scan_regions {members count} {
    if {$count == 1} {
        return [list $members]
    }
    set xs [lmap item $members {lindex $item 1}]
    set ys [lmap item $members {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set members [lsort -integer -index $axis $members]
    set low [expr {$count / 2}]
    set cut [expr {[llength $members] * $low / $count}]
    concat [scan_regions [lrange $members 0 [expr {$cut - 1}]] $low] \
        [scan_regions [lrange $members $cut end] [expr {$count - $low}]]
}

# Stitch the scan chains
# Each clock domain gets chains in proportion to its flops, and at least one. The flops of a
# domain are cut into compact regions, one a chain, and each chain runs to and fro along
# bands of scan_band microns from the south of its region to the north, so that its links
# stay short and spread over the region.
proc stitch_scan_chains {chains} {
    global scan_band
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($scan_band * $dbu)}]

    # Sort the scan flops by clock domain
    set flops [dict create clk {} axi_aclk {}]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set domain [flop_clock $inst]
        if {![dict exists $flops $domain]} {
            error "scan: clock of [$inst getName] traces to no clock port"
        }
        set box [$inst getBBox]
        dict lappend flops $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set total [expr {[llength [dict get $flops clk]] + [llength [dict get $flops axi_aclk]]}]
    set axi_chains [expr {max(1, round($chains * [llength [dict get $flops axi_aclk]] / double($total)))}]
    set counts [dict create clk [expr {$chains - $axi_chains}] axi_aclk $axi_chains]

    # Order each region along its bands
    set columns {}
    dict for {domain members} $flops {
        foreach part [scan_regions $members [dict get $counts $domain]] {
            set y0 [tcl::mathfunc::min {*}[lmap item $part {lindex $item 2}]]
            set bands [dict create]
            foreach item $part {
                dict lappend bands [expr {([lindex $item 2] - $y0) / $band}] $item
            }
            set order {}
            set turn 0
            foreach key [lsort -integer [dict keys $bands]] {
                if {$turn % 2} {
                    lappend order {*}[lsort -integer -decreasing -index 1 [dict get $bands $key]]
                } else {
                    lappend order {*}[lsort -integer -index 1 [dict get $bands $key]]
                }
                incr turn
            }
            set order [lmap item $order {lindex $item 0}]

            # Keep a synchronizer's first stage off the chain's end
            # Its capture may go metastable, so the next stage must follow it inside the chain.
            for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
                if {![regexp {_sync\.stage1\M} [[lindex $order $index] getName]]} {
                    break
                }
            }
            if {$index < 0} {
                error "scan: a chain of $domain holds synchronizer first stages only"
            }
            set tail [lindex $order $index]
            set order [linsert [lreplace $order $index $index] end $tail]
            set x [tcl::mathfunc::min {*}[lmap item $part {lindex $item 1}]]
            lappend columns [list $x $domain $order]
        }
    }

    # Give the chains their ports from west to east
    # The AXI domain's chains take the highest port numbers, so that the constraints can time
    # their ports against the AXI clock.
    set core_count [dict get $counts clk]
    set ports {}
    for {set chain 0} {$chain < $core_count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        lappend ports [list $chain [[$bterm getBBox] xMin]]
    }
    set ports [lsort -integer -index 1 $ports]
    for {set chain $core_count} {$chain < $chains} {incr chain} {
        lappend ports [list $chain 0]
    }
    set core_columns [lsort -integer -index 0 [lsearch -all -inline -index 1 $columns clk]]
    set axi_columns [lsort -integer -index 0 [lsearch -all -inline -index 1 $columns axi_aclk]]
    set columns [concat $core_columns $axi_columns]

    # Wire SCD of each flop to the output of the one before
    foreach port $ports column $columns {
        set chain [lindex $port 0]
        lassign $column x domain order
        set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous $input
        foreach inst $order {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        # Drive scan_out from the last flop through its port buffer
        # The buffer's input comes off its tie cell, which goes when nothing else uses it.
        set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set buffer ""
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal] && [regexp {__buf_} [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            error "scan: scan_out\[$chain\] has no port buffer"
        }
        set buffer_input [$buffer findITerm A]
        set tied [$buffer_input getNet]
        $buffer_input disconnect
        if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            odb::dbNet_destroy $tied
            if {[regexp {__conb_} [[$tie getMaster] getName]] && [[$tie findITerm HI] getNet] eq "NULL" && [[$tie findITerm LO] getNet] eq "NULL"} {
                odb::dbInst_destroy $tie
            }
        }
        $buffer_input connect $previous
        puts "scan: chain $chain in $domain, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
    puts "scan: [llength $columns] chains stitched, [dict get $counts clk] for clk and [dict get $counts axi_aclk] for axi_aclk"
    return [llength $columns]
}

# Closure of the routed layout with sign-off's parasitics

# The engineering change repairs timing on this tool's own extraction, which reads late paths
# about 0.3 ns slower than sign-off's. On layout F it stopped at -0.669 ns by that reading, and
# sign-off then found setup at ss -0.346 ns, recovery -0.539 ns, 20 pins over the slew limit and
# two port registers 0.635 ns from their clock's mean (run signoff-reset). This stage times the
# layout on parasitics extracted as sign-off extracts them, mends each kind of miss with small
# edits, routes the changed nets and times the result again, for closure_rounds rounds at most.
# It changes no logic: cells take other sizes of the same function, long nets get a buffer, and
# a register of a port path may take its clock from one level higher in its own gated tree.
# Incremental global routes accept overflow, as the routing stage's global route does: window 0's
# select patch reads over its capacity, and an update that had to clear it routed the nets
# around the patch again and left the router 17,610 violations (run base-closure).

set flow_corners {ss ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
file mkdir $build/reports $build/closure
set_placement_padding -masters $padded_masters -left 1 -right 1

# Margins
# Setup and recovery are mended to closure_setup_margin, and each edit must keep hold at ff at
# least at closure_hold_margin, or no worse where it is already under it. Port registers are kept closure_skew_margin inside sign-off's
# 0.5 ns. Slew is mended to 5% under the limit and capacitance to the limit itself.
set closure_rounds 3
set closure_setup_margin 0.05
set closure_hold_margin 0.02
set closure_skew_limit 0.5
set closure_skew_margin 0.05
set closure_slew_share 0.95
set closure_slew_limit 1.0
set closure_extract_script [file join [file dirname [info script]] extract_spef.tcl]

# Extract the layout as sign-off does and time it on those parasitics
# One OpenROAD session for each corner reads the stage's DEF with the platform's abstracts. The
# constraints are read again once the parasitics are in, so that the port budgets, which count
# from the clock's mean arrival, follow them.
proc closure_parasitics {round} {
    global build sram_lef
    set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
    set def $build/closure/round$round.def
    write_def $def
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    set commands {}
    foreach {corner rules} {ss max ff min} {
        set spef $build/closure/round${round}_$corner.spef
        file delete $spef
        set log $build/logs/closure_extract_${round}_$corner.log
        lappend commands [format {env EXTRACT_DEF=%s EXTRACT_SPEF=%s EXTRACT_RULES=%s EXTRACT_LEFS='%s' openroad -no_splash -no_init -threads 1 -exit %s > %s 2>&1 &} \
            $def $spef $rules_dir/rules.openrcx.sky130A.$rules.calibre "$platform/sky130_fd_sc_hd.tlef $platform/sky130_fd_sc_hd_merged.lef $sram_lef" \
            $::closure_extract_script $log]
        dict set ::closure_spefs $corner $spef
    }
    # Both sessions run side by side, and the stage waits for both
    exec sh -c "[join $commands { }] wait"
    foreach corner {ss ff} {
        set spef [dict get $::closure_spefs $corner]
        if {![file exists $spef] || [file size $spef] == 0} {
            error "closure: the extraction of round $round at $corner wrote no parasitics, see $build/logs/closure_extract_${round}_$corner.log"
        }
        read_spef -corner $corner $spef
    }
    file delete $def
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Figures of the timing at hand, in ns
proc closure_setup_wns {} {
    return [expr {1e9 * [sta::worst_slack_cmd max]}]
}
proc closure_hold_wns {} {
    return [expr {1e9 * [sta::worst_slack_cmd min]}]
}

# Report the state of each kind of miss
proc closure_report {label} {
    set skew [closure_port_skew]
    set electrical [closure_electrical_pins]
    puts [format "flow: closure %s, setup %.3f ns inside the block, %.3f ns with port paths (TNS %.3f ns), hold %.3f ns, %d pins over slew or load, port skew %.3f ns at %s" \
        $label [closure_internal_wns] [closure_setup_wns] [expr {1e9 * [sta::total_negative_slack_cmd max]}] [closure_hold_wns] \
        [llength $electrical] [lindex $skew 0] [lindex $skew 1]]
}

# Find the pins over their slew or capacitance limits at ss
# Each entry is the driver pin of a net with a load over the slew limit, or a driver over its
# capacitance limit. The slew limit is the design's 1 ns or the pin's own, whichever is lower.
proc closure_electrical_pins {} {
    set drivers {}
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -corner ss
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {$driver ni $drivers} {
                lappend drivers $driver
            }
        }
    }
    return $drivers
}

# Name the larger cells of a cell's function, smallest first
proc closure_larger_masters {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> stem size]} {
        return {}
    }
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp "^${stem}_(\[0-9\]+)\$" [$candidate getName] -> other] && $other > $size} {
                lappend found [list $other [$candidate getName]]
            }
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Cells that an edit may resize
# Registers, clock gates, clock buffers, ties, diodes and cells held from change keep their size.
# Cells of window 0's select patch keep their size too: the router's last violations of this
# placement lay there (run reset-limit), and global route still reads the patch over its capacity.
set closure_keep_out {250 1070 350 1140}
proc closure_in_keep_out {inst} {
    lassign [$inst getLocation] x y
    lassign $::closure_keep_out x0 y0 x1 y1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$x >= $x0 * $dbu && $x <= $x1 * $dbu && $y >= $y0 * $dbu && $y <= $y1 * $dbu}]
}
proc closure_sizable {inst} {
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}} {
        return 0
    }
    if {[closure_in_keep_out $inst]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    return [expr {![regexp {__(s?df|s?dl|e?dfx|clkbuf|clkinv|clkdly|conb|diode|fill|tap|decap|sdlclkp|dlclkp)} $master]}]
}

# Room in the rows
# A larger cell is taken only where it fits in the free sites beside it once the fillers are out,
# or in a free stretch nearby, so that no other cell moves and only the resized cell's nets are
# routed again. Each row
# holds the spans of its placed cells, sorted; the cells of the padded masters count a site wider
# on each side. With the neighbours free to move, the first form of this stage moved 101 cells
# over 12 rows, one by 468 um, and routed 11,621 nets again.
proc closure_rows_build {} {
    set block [ord::get_db_block]
    set ::closure_row_spans [dict create]
    set ::closure_row_cells [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::closure_row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set site [[lindex [$block getRows] 0] getSite]
    set ::closure_site_width [$site getWidth]
    set ::closure_row_height [$site getHeight]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set pad [expr {[[$inst getMaster] getName] in $::padded_masters ? $::closure_site_width : 0}]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::closure_row_height} {
            if {[dict exists $::closure_row_spans $y]} {
                dict lappend ::closure_row_cells $y [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] [$inst getName]]
            }
        }
    }
    dict for {y cells} $::closure_row_cells {
        dict set ::closure_row_cells $y [lsort -integer -index 0 $cells]
    }
}

# Free stretch of a row around a place, without the named cell
proc closure_free_stretch {y x name} {
    set left ""
    set right ""
    foreach span [dict get $::closure_row_spans $y] {
        lassign $span low high
        if {$x >= $low && $x < $high} {
            set left $low
            set right $high
        }
    }
    if {$left eq ""} {
        return ""
    }
    foreach cell [dict get $::closure_row_cells $y] {
        lassign $cell low high other
        if {$other eq $name} {
            continue
        }
        if {$high <= $x} {
            set left [expr {max($left, $high)}]
        } elseif {$low > $x} {
            set right [expr {min($right, $low)}]
        } else {
            return ""
        }
    }
    return [list $left $right]
}

# Place {x y orient} where a cell of the given width fits, or an empty string
# An existing cell keeps its place where the free sites beside it take the new width. Otherwise a
# cell takes the nearest free stretch wide enough in the row of the given place or the rows on
# either side (two for a resized cell, a third of the reach for a new one), within reach um of it.
# Resized cells move at most closure_reach um, since the timing judged before the move does not
# see the longer wires. New clock buffers, delay cells and clock buffer copies go within
# closure_new_reach um of their pin, and repeaters within that of their mark: the rows around
# lane 0's and lane 1's jitter registers are full (2,397,240 of 2,400,000 dbu of row in the
# 80 um square at x 60 to 140 um, y 940 to 1020 um of layout F), and no free stretch of a
# clkbuf_1's 1.38 um lay within 40 um of most of them (run base-closure). The wire to a clock
# buffer placed farther off adds to the delay that it is put there for. No new cell goes into
# window 0's select patch.
set closure_reach 12.0
set closure_new_reach 120.0
proc closure_fit_at {name width x y reach_um {rows_each_side 2}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set rows [dict keys $::closure_row_cells]
    set base [expr {round(double($y - [lindex [lsort -integer $rows] 0]) / $::closure_row_height) * $::closure_row_height + [lindex [lsort -integer $rows] 0]}]
    set best ""
    set best_cost ""
    for {set step -$rows_each_side} {$step <= $rows_each_side} {incr step} {
        set row_y [expr {$base + $step * $::closure_row_height}]
        if {![dict exists $::closure_row_cells $row_y]} {
            continue
        }
        # Gaps between the row's cells, the named cell left out
        set gaps {}
        foreach span [dict get $::closure_row_spans $row_y] {
            lassign $span low high orient
            set at $low
            foreach cell [dict get $::closure_row_cells $row_y] {
                lassign $cell cell_low cell_high other
                if {$other eq $name || $cell_high <= $low || $cell_low >= $high} {
                    continue
                }
                if {$cell_low - $at >= $width} {
                    lappend gaps [list $at $cell_low $orient]
                }
                set at [expr {max($at, $cell_high)}]
            }
            if {$high - $at >= $width} {
                lappend gaps [list $at $high $orient]
            }
        }
        foreach gap $gaps {
            lassign $gap low high orient
            set new_x [expr {max($low, min($x, $high - $width))}]
            # Keep to the site grid of the row
            set new_x [expr {$low + (($new_x - $low) / $::closure_site_width) * $::closure_site_width}]
            set cost [expr {abs($new_x - $x) + abs($row_y - $y)}]
            lassign $::closure_keep_out k0 k1 k2 k3
            if {$new_x >= $k0 * $dbu && $new_x <= $k2 * $dbu && $row_y >= $k1 * $dbu && $row_y <= $k3 * $dbu} {
                continue
            }
            if {$cost <= $reach && ($best_cost eq "" || $cost < $best_cost)} {
                set best [list $new_x $row_y $orient]
                set best_cost $cost
            }
        }
    }
    return $best
}
proc closure_fit {inst width} {
    set box [$inst getBBox]
    set y [$box yMin]
    if {[$box yMax] - $y != $::closure_row_height || ![dict exists $::closure_row_cells $y]} {
        return ""
    }
    set x [$box xMin]
    set stretch [closure_free_stretch $y $x [$inst getName]]
    if {$stretch ne ""} {
        lassign $stretch left right
        if {$right - $left >= $width} {
            return [list [expr {max($left, min($x, $right - $width))}] $y [$inst getOrient]]
        }
    }
    return [closure_fit_at [$inst getName] $width $x $y $::closure_reach]
}

# Note a cell's span in the rows, in place of any it had
proc closure_note_span {inst old_y} {
    set name [$inst getName]
    if {$old_y ne "" && [dict exists $::closure_row_cells $old_y]} {
        set cells {}
        foreach cell [dict get $::closure_row_cells $old_y] {
            if {[lindex $cell 2] ne $name} {
                lappend cells $cell
            }
        }
        dict set ::closure_row_cells $old_y $cells
    }
    set box [$inst getBBox]
    set y [$box yMin]
    dict lappend ::closure_row_cells $y [list [$box xMin] [$box xMax] $name]
    dict set ::closure_row_cells $y [lsort -integer -index 0 [dict get $::closure_row_cells $y]]
}

# Place a new cell in the nearest free stretch within reach um of {x y} in um
# Returns 0 where none is free; the legalizer would then have put it far away, as it put clock
# buffers of lane 1's crowded registers, whose wires then read up to 2 ns (run base-closure).
proc closure_place_new {inst x y reach_um} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set place [closure_fit_at [$inst getName] [[$inst getMaster] getWidth] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $reach_um \
        [expr {int($reach_um * $dbu / 3 / $::closure_row_height)}]]
    if {$place eq ""} {
        return 0
    }
    lassign $place px py orient
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    closure_note_span $inst ""
    return 1
}

# Drop a cell's span from the rows
proc closure_unplace {name} {
    set inst [[ord::get_db_block] findInst $name]
    set y [[$inst getBBox] yMin]
    if {[dict exists $::closure_row_cells $y]} {
        set cells {}
        foreach cell [dict get $::closure_row_cells $y] {
            if {[lindex $cell 2] ne $name} {
                lappend cells $cell
            }
        }
        dict set ::closure_row_cells $y $cells
    }
}

# Take out a buffer that insert_buffer put ahead of some loads
proc closure_undo_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

# Resize a cell where it fits, and note its new span in the rows
proc closure_resize {inst master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set place [closure_fit $inst [$master getWidth]]
    if {$place eq ""} {
        return 0
    }
    lassign $place x y orient
    set old_y [[$inst getBBox] yMin]
    replace_cell [$inst getName] $master_name
    if {$orient ne [$inst getOrient]} {
        $inst setOrient $orient
    }
    $inst setLocation $x $y
    closure_note_span $inst $old_y
    return 1
}
proc closure_fits {inst master_name} {
    return [expr {[closure_fit $inst [[[ord::get_db] findMaster $master_name] getWidth]] ne ""}]
}

# Endpoints near the setup margin, and their figure
# Paths that start or end at a port are left out: this tool takes the port budgets from another
# reference pin than sign-off does, and read scan_out[14] of layout F at -0.37 ns where sign-off
# read +0.138 ns. Sign-off times them, and their slack is reported here as this tool reads it.
proc closure_internal_paths {slack_max count} {
    set paths {}
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $slack_max] {
        if {[get_property [get_property $path endpoint] is_port] || [get_property [get_property $path startpoint] is_port]} {
            continue
        }
        lappend paths $path
    }
    return $paths
}
# Path slacks are in the constraints' unit, ns.
proc closure_internal_wns {} {
    set worst 1.0
    foreach path [closure_internal_paths 1.0 3000] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
proc closure_near_ends {reach} {
    set ends {}
    foreach path [closure_internal_paths [expr {$::closure_setup_margin + $reach}] 5000] {
        lappend ends [get_property $path endpoint]
    }
    return $ends
}
# The figure sums each endpoint's shortfall against the margin, so that a change that helps one
# path and hurts another within the margin is weighed whole, and takes the worst shortfall three
# times more. The endpoints are those within the reach of the margin before the pass; a resize
# moves any other endpoint by far less than the reach.
proc closure_figure {ends} {
    set sum 0.0
    set worst 0.0
    foreach end $ends {
        set slack [get_property $end slack_max]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        set short [expr {min(0.0, $slack - $::closure_setup_margin)}]
        set sum [expr {$sum + $short}]
        set worst [expr {min($worst, $short)}]
    }
    return [expr {$sum + 3.0 * $worst}]
}

# Resize cells on the paths that miss the setup margin
# For each cell that drives a stage of such a path, the next two larger sizes are tried, and the
# best is kept where it gains at least closure_size_gain on the figure and keeps hold at ff. A
# smaller gain is not worth the cell's move and its nets' new routes. The passes repeat while
# they gain.
set closure_size_gain 0.003
proc closure_size_setup {} {
    set block [ord::get_db_block]
    set resized {}
    for {set pass 1} {$pass <= 4} {incr pass} {
        set ends [closure_near_ends 0.3]
        set cells {}
        foreach path [closure_internal_paths $::closure_setup_margin 400] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {[closure_sizable $inst] && $inst ni $cells} {
                    lappend cells $inst
                }
            }
        }
        set kept 0
        foreach inst $cells {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set best $master
            set start_figure [closure_figure $ends]
            set best_figure [expr {$start_figure + $::closure_size_gain}]
            set hold_floor [expr {min($::closure_hold_margin, [closure_hold_wns])}]
            foreach larger [lrange [closure_larger_masters $master] 0 1] {
                if {![closure_fits $inst $larger]} {
                    continue
                }
                replace_cell $name $larger
                set figure [closure_figure $ends]
                if {$figure > $best_figure && [closure_hold_wns] >= $hold_floor} {
                    set best $larger
                    set best_figure $figure
                }
            }
            if {[[$inst getMaster] getName] ne $master} {
                replace_cell $name $master
            }
            if {$best ne $master} {
                closure_resize $inst $best
            }
            if {$best ne $master} {
                incr kept
                if {![dict exists $resized $name]} {
                    dict set resized $name $master
                }
            }
        }
        puts [format "flow: closure sizing pass %d, %d of %d cells larger, setup %.3f ns inside the block" $pass $kept [llength $cells] [closure_internal_wns]]
        if {!$kept} {
            break
        }
    }
    return [dict keys $resized]
}

# Mend the nets over their slew or capacitance limits
# Each driver takes the smallest larger size that fits beside it and ends its violations; clock
# buffers and port buffers may grow too, and keep any hold from change. Slews are mended to
# closure_slew_share of the constraints' 1 ns limit (closure_slew_limit), and the constraints are
# read again at the end. A net that still misses keeps its driver's size and gets a repeater
# halfway to its far loads. On layout F these were long nets of the north strip, whose routes
# ran three to four times the distance from driver to load round its crowded rows (2.0 to 2.7 mm
# of wire for 0.4 to 0.9 mm), among them six gated clocks' root nets behind clkbuf_16, and an
# inverter's 2.2 mm net to two SRAM drivers (run base-closure). The repeater drives the farthest
# load and the loads near it, within half its distance from the driver, from halfway between them
# and the driver; the other loads and any diodes stay on the driver. A clock buffer's net is split
# instead (below): repeaters on the six clock nets added a level to one branch of each tree, and
# setup and hold then missed at the counters behind them (run base-closure). A repeater's own net
# that still misses, as two of the north strip's did, is listed in closure_layer_nets, and the
# hook closure_layers, where the tools folder has one, has it routed again on the upper signal
# layers, whose resistance per micron is about a fifth of met1's and met2's.
proc closure_far_loads {iterm} {
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] dx dy
    set far 0
    set loads {}
    foreach load [$net getITerms] {
        if {$load eq $iterm || [string match *__diode_* [[[$load getInst] getMaster] getName]]} {
            continue
        }
        lassign [[$load getInst] getLocation] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        set far [expr {max($far, $distance)}]
        lappend loads [list $load $x $y $distance]
    }
    # The farthest load and those near it, within half its distance from the driver
    set far_x 0
    set far_y 0
    foreach entry $loads {
        lassign $entry load x y distance
        if {$distance == $far} {
            set far_x $x
            set far_y $y
        }
    }
    set group {}
    foreach entry $loads {
        lassign $entry load x y distance
        if {abs($x - $far_x) + abs($y - $far_y) <= $far / 2} {
            lappend group $entry
        }
    }
    return [list $group [llength $loads]]
}

proc closure_repeat {driver} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set iterm [sta::sta_to_db_pin $driver]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] dx dy
    lassign [closure_far_loads $iterm] group count
    if {![llength $group]} {
        return ""
    }
    set pins {}
    set held {}
    set sum_x 0
    set sum_y 0
    foreach entry $group {
        lassign $entry load x y distance
        lappend pins [sta::db_to_sta_pin $load]
        incr sum_x $x
        incr sum_y $y
        # A load held from change, such as an SRAM driver, takes the new net all the same
        if {[[$load getInst] isDoNotTouch]} {
            lappend held [$load getInst]
            [$load getInst] setDoNotTouch 0
        }
    }
    set x [expr {($dx + $sum_x / [llength $pins]) / 2.0 / $dbu}]
    set y [expr {($dy + $sum_y / [llength $pins]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins -location [list $x $y] \
        -buffer_name closure_repeater -net_name closure_repeater]
    set new [sta::sta_to_db_inst $buffer]
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    if {![closure_place_new $new $x $y $::closure_new_reach]} {
        closure_undo_buffer [$new getName]
        puts "flow: closure finds no room for a repeater on [$net getName]"
        return ""
    }
    puts [format "flow: closure puts %s at %.1f %.1f on %s, ahead of %d of its %d loads" \
        [$new getName] $x $y [$net getName] [llength $pins] $count]
    return [list [$new getName] $net]
}

# Split a clock buffer's net
# A copy of the clock buffer, fed from the same net and placed beside it, drives the far loads,
# so that each of the two drives about half the wire and the branches keep one buffer level.
proc closure_split_clock {driver} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin $driver]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    lassign [closure_far_loads $iterm] group count
    if {![llength $group] || [llength $group] == $count} {
        return ""
    }
    set input [[$inst findITerm A] getNet]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_closure_split]
    set split [odb::dbNet_create $block [$net getName]_closure_split]
    $split setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $split
    foreach {supply supply_net} {VPWR VPWR VPB VPWR VGND VGND VNB VGND} {
        [$copy findITerm $supply] connect [$block findNet $supply_net]
    }
    foreach entry $group {
        set load [lindex $entry 0]
        $load disconnect
        $load connect $split
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    if {![closure_place_new $copy [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $::closure_new_reach]} {
        puts "flow: closure finds no room beside [$inst getName]; the legalizer places its copy"
        $copy setOrient [$inst getOrient]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
    puts "flow: closure splits [$net getName]: [$copy getName] drives [llength $group] of its $count loads"
    return [list [$copy getName] $net $input]
}

proc closure_size_electrical {} {
    set_max_transition [expr {$::closure_slew_share * $::closure_slew_limit}] [current_design]
    set changed {}
    foreach driver [closure_electrical_pins] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {$inst eq "NULL" || [regexp {__s?df|conb} [[$inst getMaster] getName]]} {
            puts "flow: closure leaves [get_full_name $driver] over its limits"
            continue
        }
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set mended ""
        foreach larger [closure_larger_masters $master] {
            if {![closure_fits $inst $larger] || [closure_in_keep_out $inst]} {
                continue
            }
            replace_cell $name $larger
            if {$driver ni [closure_electrical_pins]} {
                set mended $larger
                break
            }
        }
        replace_cell $name $master
        if {$mended ne ""} {
            closure_resize $inst $mended
            puts "flow: closure resizes $name from $master to $mended for its load"
            lappend changed $name
        } else {
            set db_net [sta::sta_to_db_net [get_nets -of_objects $driver]]
            if {[string match closure_repeater* $name]} {
                # A repeater's own net that still misses goes to the upper layers
                lappend ::closure_layer_nets [$db_net getName]
                set repeater [list "" $db_net]
                puts "flow: closure routes [$db_net getName] again on the upper layers"
            } elseif {[regexp {__clkbuf_[0-9]+$} $master] && [$db_net getSigType] eq "CLOCK"} {
                set repeater [closure_split_clock $driver]
            } else {
                set repeater [closure_repeat $driver]
            }
            if {$repeater ne ""} {
                if {[lindex $repeater 0] ne ""} {
                    lappend changed [lindex $repeater 0]
                }
                lappend ::closure_repeated_nets {*}[lrange $repeater 1 end]
            } else {
                puts "flow: closure leaves [get_full_name $driver] over its limits"
            }
        }
        $inst setDoNotTouch $held
    }
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    return $changed
}

# Mend hold misses
# A repeater on a clock net moves the registers behind it, and an endpoint that then misses hold
# gets a delay cell ahead of its data pin, where its setup slack is at least closure_hold_room.
set closure_hold_room 0.4
proc closure_mend_hold {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            puts "flow: closure leaves hold at [get_full_name $pin]"
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup eq "INF" || $setup < $::closure_hold_room} {
            puts [format "flow: closure leaves hold at %s, %.3f ns of setup slack" [get_full_name $pin] $setup]
            continue
        }
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins $pin -location [list $x $y] \
            -buffer_name closure_hold -net_name closure_hold]
        if {![closure_place_new [sta::sta_to_db_inst $buffer] $x $y $::closure_new_reach]} {
            closure_undo_buffer [get_full_name $buffer]
            puts "flow: closure finds no room for a delay cell beside [get_full_name $pin]"
            continue
        }
        lappend added [get_full_name $buffer]
        puts [format "flow: closure puts %s ahead of %s, hold was %.3f ns" [get_full_name $buffer] [get_full_name $pin] [get_property $path slack]]
    }
    return $added
}

# Delay the clocks of registers that still miss the setup margin
# Where sizing can't close a register's inputs, a clock buffer ahead of its clock pin lets the
# clock come later, as the engineering change does for clock gates. Each buffer is kept only
# where it gains on the figure of the endpoints within closure_skew_reach of the margin, which
# holds the paths that leave the register too, and keeps hold at ff; up to three in a row.
set closure_skew_reach 0.6
set closure_skew_hold 0.1
proc worst_input_slack {pins property} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
proc closure_skew_setup {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port_pins [dict create]
    dict for {clock pins} $::closure_port_pins {
        set mean [mean_clock_arrival $clock ss]
        foreach pin $pins {
            dict set port_pins [get_full_name $pin] [list $clock $mean]
        }
    }
    set registers {}
    foreach path [closure_internal_paths $::closure_setup_margin 400] {
        set end [get_property $path endpoint]
        set inst [$end instance]
        if {![regexp {__s?df} [get_property $inst ref_name]]} {
            continue
        }
        set name [get_full_name $inst]
        if {$name ni $registers} {
            lappend registers $name
        }
    }
    set added {}
    foreach name $registers {
        set clock_pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
        set port ""
        if {[dict exists $port_pins [get_full_name $clock_pin]]} {
            set port [dict get $port_pins [get_full_name $clock_pin]]
        }
        set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && lib_pin_name != CLK"]
        set box [[sta::sta_to_db_pin $clock_pin] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set count 0
        for {set index 0} {$index < 3} {incr index} {
            set path [lindex [find_timing_paths -path_delay max -to [get_pins -of_objects [get_cells $name] -filter "direction == input"]] 0]
            if {$path eq "" || [get_property $path slack] >= $::closure_setup_margin} {
                break
            }
            set ends [closure_near_ends $::closure_skew_reach]
            set before [closure_figure $ends]
            set hold_floor [expr {min($::closure_hold_margin, [closure_hold_wns])}]
            set buffer [get_full_name [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins $clock_pin \
                -location $location -buffer_name closure_skew -net_name closure_skew]]
            if {![closure_place_new [$block findInst $buffer] {*}$location $::closure_new_reach]} {
                closure_undo_buffer $buffer
                puts "flow: closure finds no room for a clock buffer beside $name"
                break
            }
            set after [closure_figure $ends]
            # The register's own inputs keep closure_skew_hold of hold, for the wire to a buffer
            # placed off its pin, which the estimate here reads short: such buffers left the scan
            # inputs of lane 1's registers 0.1 ns under hold once routed (run base-closure). A
            # port register stays within the port-skew limit less its margin.
            set own_hold [worst_input_slack $inputs slack_min]
            set in_skew 1
            if {$port ne ""} {
                lassign $port clock mean
                set in_skew [expr {abs([closure_latency $clock_pin $clock] - $mean) <= $::closure_skew_limit - $::closure_skew_margin}]
            }
            if {$after > $before + $::closure_size_gain && [closure_hold_wns] >= $hold_floor \
                    && $own_hold >= $::closure_skew_hold && $in_skew} {
                lappend added $buffer
                incr count
            } else {
                closure_unplace $buffer
                closure_undo_buffer $buffer
                break
            }
        }
        if {$count} {
            set worst [get_property [lindex [find_timing_paths -path_delay max -to [get_pins -of_objects [get_cells $name] -filter "direction == input"]] 0] slack]
            puts [format "flow: closure delays the clock of %s with %d buffers, its inputs now %.3f ns" $name $count $worst]
        }
    }
    puts [format "flow: closure puts %d clock buffers ahead of %d registers under the margin, setup %.3f ns inside the block" [llength $added] [llength $registers] [closure_internal_wns]]
    return $added
}

# Find each clock's port registers
# A port register is a flip-flop on a path from an input or to an output port of the functional
# mode. The clocks' own ports and the test controls, which the functional mode holds, are left
# out. Macros and clock gates are no sinks of the tree and are left out too.
set closure_held_inputs {clk axi_aclk scan_en test_mode}
proc closure_port_registers {clock} {
    set ends {}
    set inputs [lmap port [all_inputs] {
        if {[get_full_name $port] in $::closure_held_inputs} continue
        set port
    }]
    foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {![get_property $end is_port]} {
            lappend ends [get_full_name [$end instance]]
        }
    }
    foreach port [all_outputs] {
        foreach path [find_timing_paths -path_delay max -to $port -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
            set start [get_property $path startpoint]
            if {![get_property $start is_port]} {
                lappend ends [get_full_name [$start instance]]
            }
        }
    }
    set ends [lsort -unique $ends]
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_full_name $inst] in $ends && [regexp {__s?df} [get_property $inst ref_name]]} {
            lappend found $pin
        }
    }
    return $found
}

# Clock latency of a register at ss, midway between its early and late arrivals
proc closure_latency {pin clock} {
    sta::redirect_string_begin
    report_arrival -scene ss -digits 6 $pin
    set text [sta::redirect_string_end]
    set head "([get_full_name [get_clocks $clock]] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "closure: no arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Worst distance of a port register from its clock's mean at ss
proc closure_port_skew {} {
    if {![info exists ::closure_port_pins]} {
        foreach clock [all_clocks] {
            dict set ::closure_port_pins [get_full_name $clock] [closure_port_registers [get_full_name $clock]]
        }
    }
    set worst 0.0
    set at ""
    dict for {clock pins} $::closure_port_pins {
        set mean [mean_clock_arrival $clock ss]
        foreach pin $pins {
            set off [expr {abs([closure_latency $pin $clock] - $mean)}]
            if {$off > $worst} {
                set worst $off
                set at [get_full_name $pin]
            }
        }
    }
    return [list $worst $at]
}

# Move late port registers one level up their clock tree
# A port register whose clock comes later than the mean by more than the limit less the margin
# takes its clock from the input net of its clock buffer, which ends its wait on that buffer. The
# register stays behind the same clock gate. The move is kept only where the register then lies
# within the limit less the margin and hold at ff holds.
proc closure_port_clocks {} {
    set moved {}
    set limit [expr {$::closure_skew_limit - $::closure_skew_margin}]
    dict for {clock pins} $::closure_port_pins {
        set mean [mean_clock_arrival $clock ss]
        puts [format "flow: closure finds %d port registers of %s, mean arrival %.3f ns at ss" [llength $pins] $clock $mean]
        foreach pin $pins {
            set latency [closure_latency $pin $clock]
            if {$latency - $mean <= $limit} {
                if {$mean - $latency > $limit} {
                    puts [format "flow: closure leaves %s %.3f ns before the mean" [get_full_name $pin] [expr {$mean - $latency}]]
                }
                continue
            }
            set net [get_nets -of_objects $pin]
            set driver [get_pins -of_objects $net -filter "direction == output"]
            set buffer [$driver instance]
            if {![regexp {__clkbuf_[0-9]+$} [get_property $buffer ref_name]]} {
                puts [format "flow: closure leaves %s %.3f ns after the mean, behind %s" [get_full_name $pin] [expr {$latency - $mean}] [get_property $buffer ref_name]]
                continue
            }
            set upper [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
            set iterm [sta::sta_to_db_pin $pin]
            set old_net [$iterm getNet]
            set hold_floor [expr {min($::closure_hold_margin, [closure_hold_wns])}]
            set new_net [sta::sta_to_db_net $upper]
            $iterm disconnect
            $iterm connect $new_net
            set after [closure_latency $pin $clock]
            if {abs($after - $mean) <= $limit && [closure_hold_wns] >= $hold_floor} {
                puts [format "flow: closure clocks %s from %s, %.3f ns from the mean, was %.3f ns" \
                    [get_full_name $pin] [get_full_name $upper] [expr {$after - $mean}] [expr {$latency - $mean}]]
                lappend moved $old_net $new_net
            } else {
                $iterm disconnect
                $iterm connect $old_net
                puts [format "flow: closure leaves %s %.3f ns after the mean; one level up it read %.3f ns" \
                    [get_full_name $pin] [expr {$latency - $mean}] [expr {$after - $mean}]]
            }
        }
    }
    return $moved
}

# Check antennas as sign-off reads them
# A second session of this tool reads the stage's DEF with the platform's abstracts, which read
# met4 side areas 4 to 8 times higher than the kit's abstracts that the flow reads (run release).
proc closure_antenna_faults {round} {
    global build sram_lef
    set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
    write_def $build/closure/antenna.def
    set script [open $build/closure/antenna.tcl w]
    puts $script "read_lef $platform/sky130_fd_sc_hd.tlef"
    puts $script "read_lef $platform/sky130_fd_sc_hd_merged.lef"
    puts $script "read_lef $sram_lef"
    puts $script "read_def $build/closure/antenna.def"
    puts $script "check_antennas -report_file $build/reports/closure_antenna_$round.rpt"
    close $script
    exec [info nameofexecutable] -threads 4 -exit $build/closure/antenna.tcl > $build/logs/closure_antenna_$round.log 2>@1
    set faults {}
    set pin ""
    set file [open $build/reports/closure_antenna_$round.rpt]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)} $line]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $faults} {
            lappend faults $pin
        }
    }
    close $file
    file delete $build/closure/antenna.def
    return $faults
}

# Legalize the changed cells alone
# Every other placed cell is held where it stands, so that only new and resized cells move. With
# the neighbours free, the first form of this stage moved so many cells that 11,621 nets were
# routed again, and global route overflowed.
proc closure_legalize {changed_insts} {
    set changed [dict create]
    foreach name $changed_insts {
        dict set changed $name 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Names of the instances at hand, and the instances added since
proc closure_inst_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}
proc closure_new_insts {names} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $names [$inst getName]]} {
            lappend added [$inst getName]
        }
    }
    return $added
}

# Count the router's violations left in its report
proc closure_route_violations {report} {
    if {![file exists $report]} {
        error "closure: the router wrote no report $report"
    }
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp -nocase {^\s*violation type} $line]} {
            incr count
        }
    }
    close $file
    return $count
}
# A call that ends with violations is followed by up to two more, each going on from the wires
# that the last one left, as the routing stage's rounds do.
proc closure_detailed_route {} {
    set report $::build/reports/closure_drc.rpt
    for {set call 1} {$call <= 3} {incr call} {
        file delete $report
        detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4
        set count [closure_route_violations $report]
        puts "flow: closure detailed route call $call leaves $count violations"
        if {$count == 0} {
            break
        }
    }
    return $count
}

# Route the nets of the changed cells again
proc closure_route {changed_insts extra_nets} {
    global build block
    set nets $extra_nets
    foreach name $changed_insts {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "flow: closure routes [llength $nets] nets again"
    global_route -end_incremental -allow_congestion
    set violations [closure_detailed_route]
    # Repair the antennas of the new routes
    for {set round 1} {$round <= $::antenna_rounds} {incr round} {
        set antennas [check_antennas]
        puts "flow: closure antenna round $round, $antennas nets over the ratio"
        if {$antennas == 0} {
            break
        }
        set names [closure_inst_names]
        repair_antennas -ratio_margin 10 -diode_only
        closure_legalize [closure_new_insts $names]
        set violations [closure_detailed_route]
    }
    if {$violations} {
        error "closure: the router left $violations violations, see $build/reports/closure_drc.rpt"
    }
}

# Rounds of edits
set block [ord::get_db_block]
set closure_spefs [dict create]
set fillers {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
for {set round 1} {$round <= $closure_rounds} {incr round} {
    closure_parasitics $round
    closure_report "round $round start"
    report_checks -path_delay max -group_path_count 20 -format end -corner ss > $build/reports/closure_round${round}_start.rpt
    report_check_types -max_slew -max_capacitance -violators -corner ss > $build/reports/closure_round${round}_electrical.rpt
    lassign [closure_port_skew] skew
    if {[closure_internal_wns] >= $closure_setup_margin && [llength [closure_electrical_pins]] == 0 \
            && $skew <= $closure_skew_limit - $closure_skew_margin} {
        puts "flow: closure round $round finds every margin met"
        break
    }
    global_route -start_incremental -allow_congestion
    remove_fillers
    closure_rows_build
    set closure_repeated_nets {}
    set closure_layer_nets {}
    set names [closure_inst_names]
    set changed [closure_size_electrical]
    lappend changed {*}[closure_size_setup]
    closure_skew_setup
    set clock_nets [closure_port_clocks]
    if {[closure_hold_wns] < 0.0} {
        closure_mend_hold
    }
    lappend changed {*}[closure_new_insts $names]
    set changed [lsort -unique $changed]
    closure_report "round $round edited"
    report_checks -path_delay max -group_path_count 20 -format end -corner ss > $build/reports/closure_round${round}_edited.rpt
    if {![llength $changed] && ![llength $clock_nets]} {
        puts "flow: closure round $round finds no edit that gains"
        global_route -end_incremental -allow_congestion
        filler_placement $fillers
        break
    }
    puts "flow: closure round $round changes [llength $changed] cells and moves [expr {[llength $clock_nets] / 2}] clock pins"
    closure_legalize $changed
    if {[llength $closure_layer_nets]} {
        flow_hook closure_layers
    }
    closure_route $changed [concat $clock_nets $closure_repeated_nets]
    filler_placement $fillers
    global_connect
}

# Mend the pins that sign-off's reading of antennas breaks
# A pin gets a diode beside it; three rounds at most, each checked again.
for {set round 1} {$round <= 3} {incr round} {
    set faults [closure_antenna_faults $round]
    puts "flow: closure sign-off antenna round $round, [llength $faults] pins over the ratio"
    if {![llength $faults]} {
        break
    }
    if {$round == 3} {
        error "closure: [llength $faults] pins stay over the antenna ratio as sign-off reads it, such as [lindex $faults 0]"
    }
    global_route -start_incremental -allow_congestion
    remove_fillers
    set nets {}
    set diodes {}
    foreach name $faults {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] closure_diode_[incr closure_diodes]]
        [$diode findITerm DIODE] connect $net
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        lappend nets $net
        lappend diodes [$diode getName]
        puts "flow: closure puts a diode beside $name"
    }
    closure_legalize $diodes
    global_connect
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    if {[closure_detailed_route]} {
        error "closure: the router left violations after the antenna diodes, see $build/reports/closure_drc.rpt"
    }
    filler_placement $fillers
}

# Time the result on its own extraction
global_connect
check_placement -verbose
closure_parasitics final
closure_report "result"
report_checks -path_delay max -group_path_count 20 -format end -corner ss > $build/reports/closure_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end -corner ff > $build/reports/closure_hold.rpt
save_stage closure

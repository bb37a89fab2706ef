# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Measure the standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set sizing_area $cell_area
if {$frozen_cell_area ne ""} {
    set sizing_area $frozen_cell_area
}
if {[info exists ::env(FLOORPLAN_CELL_AREA)]} {
    set sizing_area $::env(FLOORPLAN_CELL_AREA)
}
puts [format "flow: standard-cell area %.0f um2, core sized for %.0f um2" $cell_area $sizing_area]

# Size the core
# The die is outline_aspect times as wide as it is tall, with an even margin round the core.
set sram [[lindex $srams 0] getMaster]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set blocked_area [expr {[llength $srams] * ($macro_width + 2 * $macro_halo) * ($macro_height + 2 * $macro_halo) + $keepout_size ** 2}]
set core_area [expr {$sizing_area / $target_utilization + $blocked_area}]
set a $outline_aspect
set m [expr {2 * $die_margin}]
set die_height [expr {(($a + 1) * $m + sqrt((($a + 1) * $m) ** 2 - 4 * $a * ($m * $m - $core_area))) / (2 * $a)}]

# Snap the outline to rows and sites
set core_x0 [expr {ceil($die_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($die_margin / $row_height) * $row_height}]
set rows [expr {round(($die_height - 2 * $core_y0) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_y0}]
set die_width [expr {round($a * $die_height * 100) / 100.0}]
set sites [expr {int(($die_width - 2 * $core_x0) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks
set_routing_layers -signal $signal_layers
set placeable [expr {$core_width * $core_height - $blocked_area}]
puts [format "flow: die %.2f x %.2f um, core %.2f x %.2f um, placeable %.0f um2, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $placeable [expr {100 * $cell_area / $placeable}]]

# Name the macros by role
# Each role is found by its hierarchical name, so the plan follows the netlist's own names.
proc find_sram {pattern} {
    global srams
    set found {}
    foreach inst $srams {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] SRAM instances match $pattern, where one is planned"
    }
    return [lindex $found 0]
}
if {[llength $srams] != 10} {
    error "floorplan: the netlist holds [llength $srams] instances of $sram_master, where ten are planned"
}

# Single signal input of a buffer or inverter, or none
proc single_input {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return NULL
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
        return NULL
    }
    return [lindex $inputs 0]
}

# Find the resets
# A reset net reaches an asynchronous reset or set pin, and every net before or after it
# through buffers and inverters counts too, such as the inverted reset that opens the clock
# gates of the register banks during reset.
set reset_nets [dict create]
set pending {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {RESET_B SET_B} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        while {![dict exists $reset_nets [$net getName]]} {
            dict set reset_nets [$net getName] 1
            lappend pending $net
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [set input [single_input [$driver getInst]]] eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [single_input [$load getInst]] eq "NULL"} {
            continue
        }
        foreach iterm [[$load getInst] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $reset_nets [[$iterm getNet] getName]]} {
                dict set reset_nets [[$iterm getNet] getName] 1
                lappend pending [$iterm getNet]
            }
        }
    }
}

# Collect the register block
# The netlist is flat, so only registers and clock gates keep their hierarchical names. A
# cell joins the block when every input comes from the block, from an AXI port, from a static
# test control or from a reset, which takes in the counters' adders and the read multiplexer
# but leaves the logic that makes the counted pulses with its lane.
set member [dict create]
set inside_nets [dict create]
set register_insts {}
foreach inst [$block getInsts] {
    foreach pattern $register_block {
        if {[string match $pattern [$inst getName]]} {
            lappend register_insts $inst
            dict set member [$inst getName] 1
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pattern $register_inputs {
        if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            dict set inside_nets [[$bterm getNet] getName] 1
            lappend pending [$bterm getNet]
        }
    }
}
foreach inst $register_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set inside_nets [[$iterm getNet] getName] 1
            lappend pending [$iterm getNet]
        }
    }
}
foreach net_name [dict keys $reset_nets] {
    lappend pending [$block findNet $net_name]
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[dict exists $member [$inst getName]] || [$master isSequential] || [$master isBlock]} {
            continue
        }
        set inside 1
        set from_block 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set name [[$iterm getNet] getName]
            if {[dict exists $inside_nets $name]} {
                set from_block 1
            } elseif {![dict exists $reset_nets $name]} {
                set inside 0
                break
            }
        }
        if {!$inside || !$from_block} {
            continue
        }
        dict set member [$inst getName] 1
        lappend register_insts $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $inside_nets [[$iterm getNet] getName]]} {
                dict set inside_nets [[$iterm getNet] getName] 1
                lappend pending [$iterm getNet]
            }
        }
    }
}

# Leave out the threshold banks and the cells that only drive the rest
# A buffer or decoder of a threshold that feeds the lanes alone stands with its loads.
foreach inst $register_insts {
    foreach pattern $register_apart {
        if {[string match $pattern [$inst getName]]} {
            dict unset member [$inst getName]
        }
    }
}
set pending [lmap inst $register_insts {expr {[dict exists $member [$inst getName]] ? $inst : [continue]}}]
while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    set name [$inst getName]
    if {![dict exists $member $name] || [[$inst getMaster] isSequential]} {
        continue
    }
    set feeds_block 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [dict exists $member [[$load getInst] getName]]} {
                set feeds_block 1
            }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            set feeds_block 1
        }
    }
    if {!$feeds_block} {
        dict unset member $name
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
                lappend pending [$driver getInst]
            }
        }
    }
}
set register_insts [lmap inst $register_insts {expr {[dict exists $member [$inst getName]] ? $inst : [continue]}}]

# Measure the register block as it will be placed
# Each flip-flop is counted at the size of its scan twin, which placement swaps in.
set register_area 0.0
foreach inst $register_insts {
    set master [$inst getMaster]
    if {[regexp {^sky130_fd_sc_hd__(e?)(df\w+)$} [$master getName] -> enable rest]} {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__s$enable$rest]
    }
    set register_area [expr {$register_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Count the signals between the strip and the band
# These are the nets between the register block and the rest, and those of the attitude
# port, whose pins stand over the strip. Clock, reset, scan-enable and tie nets are left
# out, since they reach the block through their own trees and cells.
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $reset_nets [$net getName]]} {
        continue
    }
    set inner 0
    set outer 0
    set global 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK SCE} || ([$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]])} {
            set global 1
        }
        if {[dict exists $member [[$iterm getInst] getName]]} {
            incr inner
        } else {
            incr outer
        }
    }
    foreach bterm [$net getBTerms] {
        set north 0
        foreach pattern $north_ports {
            if {[string match $pattern [$bterm getName]]} {
                set north 1
            }
        }
        if {$north} {
            incr inner
        } else {
            incr outer
        }
    }
    if {$inner && $outer && !$global} {
        incr crossing
    }
}
puts [format "flow: register block %d cells, %.0f um2 with scan flops, %d signals to the rest" \
    [llength $register_insts] $register_area $crossing]

# Size the north strip
# The strip runs from the west edge to the keep-out and holds the register block at the density
# that placement reaches, since the scan flops, trees and repairs come on top of the synthesized
# area. The halo over the north row's top edge is taken off the strip.
set column_channel [expr {ceil($macro_channel / $site_width) * $site_width}]
set column_edge [expr {ceil($edge_channel / $site_width) * $site_width}]
set pitch [expr {$macro_width + $column_channel}]
set row_x {}
foreach k {0 1 2} {
    lappend row_x [expr {$core_x0 + $column_edge + $k * $pitch}]
}
set keepout_x0 [expr {$core_x1 - $keepout_size}]
set strip_length [expr {$keepout_x0 - $core_x0}]
set halo_length [expr {[lindex $row_x 2] + $macro_width - [lindex $row_x 0] + 2 * $macro_halo}]
set strip [expr {($register_area / $strip_density + $macro_halo * $halo_length) / $strip_length}]
set strip [expr {max($edge_channel, ceil($strip / $row_height) * $row_height)}]

# Snap a height to the row grid, downwards or upwards
proc snap_row {y direction} {
    global core_y0 row_height
    set rows [expr {($y - $core_y0) / $row_height}]
    if {$direction eq "down"} {
        set rows [expr {floor($rows + 1e-6)}]
    } else {
        set rows [expr {ceil($rows - 1e-6)}]
    }
    return [expr {$core_y0 + $rows * $row_height}]
}

# Lay out the rows and the east block
# The north row stands R0 below the strip and the south row MX, so that both port-0 edges face
# the band between them, and each port-0 edge lands on a row boundary. Their tied port-1 pins
# face the strip and the south edge channel. The south row stands at the east end, in line with
# the east block's columns, so that the free corner south of the band lies beside the matcher
# and lane 3 and not behind the east block.
set north_y [snap_row [expr {$core_y1 - $strip - $macro_height}] down]
set strip [expr {$core_y1 - $north_y - $macro_height}]
set south_y [expr {[snap_row [expr {$core_y0 + $edge_channel + $macro_height}] up] - $macro_height}]
set east_x [expr {$core_x1 - $column_edge - $macro_width}]
set west_x [expr {$east_x - $pitch}]
set south_x [list [expr {$west_x - $pitch}] $west_x $east_x]

# Check the corridor beside the keep-out
# Signals between the strip and the band pass here, and csb1 of the row's east macro faces it.
set corridor [expr {$keepout_x0 - [lindex $row_x 2] - $macro_width}]
if {$corridor < $macro_channel} {
    error [format "floorplan: the north row ends %.1f um from the keep-out, under the %.1f um channel that the corridor needs; the outline is too narrow for the plan" $corridor $macro_channel]
}

# Split the band between the rows
# The lane-1 and lane-2 pairs face each other across the outer channels, which also take the
# output buffer's read ports. The middle channel carries the output buffer's write ports.
set band_low [expr {$south_y + $macro_height}]
set band_high $north_y
set band_need [expr {2 * $macro_height + $write_channel + 2 * $macro_channel}]
set outer_channel [expr {($band_high - $band_low - 2 * $macro_height - $write_channel) / 2}]
set upper_y [expr {[snap_row [expr {$band_high - $outer_channel}] up] - $macro_height}]
set lower_y [snap_row [expr {$band_low + $outer_channel}] down]
set upper_channel [expr {$band_high - $upper_y - $macro_height}]
set lower_channel [expr {$lower_y - $band_low}]
if {min($upper_channel, $lower_channel) < $macro_channel} {
    error [format "floorplan: the band between the rows is %.1f um high under a %.1f um register strip and leaves %.1f and %.1f um outer channels beside the east block, under %.1f um; the band cannot hold the east block" \
        [expr {$band_high - $band_low}] $strip $upper_channel $lower_channel $macro_channel]
}
puts [format "flow: north strip %.2f um, corridor %.2f um, band %.2f um for %.2f um of east block, channels %.2f and %.2f um" \
    $strip $corridor [expr {$band_high - $band_low}] $band_need $upper_channel $lower_channel]

set plan [list \
    *u_lane0*u_queue*u_sram_lo* [lindex $row_x 0] $north_y R0 \
    *u_lane0*u_queue*u_sram_hi* [lindex $row_x 1] $north_y R0 \
    *u_lane1*u_queue*u_sram_lo* [lindex $row_x 2] $north_y R0 \
    *u_lane3*u_queue*u_sram_lo* [lindex $south_x 0] $south_y MX \
    *u_lane3*u_queue*u_sram_hi* [lindex $south_x 1] $south_y MX \
    *u_lane2*u_queue*u_sram_lo* [lindex $south_x 2] $south_y MX \
    *u_lane1*u_queue*u_sram_hi* $west_x $upper_y MX \
    *u_lane2*u_queue*u_sram_hi* $west_x $lower_y R0 \
    *u_out_buffer*u_sram_lo* $east_x $upper_y R0 \
    *u_out_buffer*u_sram_hi* $east_x $lower_y MX]

# Place the macros on the site and row grid
# The port-0 edge lands on a row boundary, so that the first row beside its pins is whole.
set macro_boxes {}
foreach {pattern x y orientation} $plan {
    set inst [find_sram $pattern]
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    if {$orientation eq "MX"} {
        set y [expr {[snap_row [expr {$y + $macro_height}] up] - $macro_height}]
    } else {
        set y [snap_row $y down]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend macro_boxes [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]
    puts [format "flow: %-40s %-3s at %9.2f %9.2f" [$inst getName] $orientation $x $y]
}

# Check the north pin span
# The attitude and AXI pins take the north edge from the middle of the row's first macro to the
# keep-out, so that the register block spreads along the strip behind them. Starting at the second
# macro, they drew the block against the keep-out, and the corridor's tracks overflowed.
set north_x0 [expr {[lindex $row_x 0] + $macro_width / 2}]
set north_x1 $keepout_x0
set north_count [llength [get_ports $north_ports]]
if {($north_x1 - $north_x0) / $north_count < $pin_least_pitch} {
    error [format "floorplan: %.1f um of north edge over the strip for %d pins" [expr {$north_x1 - $north_x0}] $north_count]
}
set lane_count [llength [get_ports lane*]]
if {($band_high - $band_low - 2 * $macro_halo) / $lane_count < $lane_pin_pitch} {
    error [format "floorplan: %.1f um of west edge between the rows for %d lane pins" [expr {$band_high - $band_low - 2 * $macro_halo}] $lane_count]
}

# Cut the rows out of the keep-out
set keepout [list $keepout_x0 [expr {$core_y1 - $keepout_size}] $core_x1 $core_y1]
set keepout_x0_dbu [expr {round([lindex $keepout 0] * $dbu)}]
set keepout_y0_dbu [expr {round([lindex $keepout 1] * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $keepout_y0_dbu && [$box xMax] > $keepout_x0_dbu} {
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        set row_site [$row getSite]
        set kept [expr {($keepout_x0_dbu - [lindex $origin 0]) / [$row_site getWidth]}]
        odb::dbRow_destroy $row
        if {$kept > 0} {
            odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $kept [$row_site getWidth]
        }
    }
}

# Block the keep-out
# The chip's total-dose monitor and its analog routing sit there, so no cell, signal wire
# or supply strap may enter it on any layer, margin included.
create_blockage -region [list {*}[lrange $keepout 0 1] $die_width $die_height]
foreach layer {met1 met2 met3 met4 met5} {
    create_obstruction -region [list {*}[lrange $keepout 0 1] $die_width $die_height] -layer $layer
}

# Insert taps
# Rows reach the macros' sides, and stop one row short of their top and bottom edges, where a
# rail would lie half under the macro. The drivers beside the SRAM pins then have taps close by.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 0 -halo_width_y $row_height

# Keep logic out of the macro halos
# The halos are soft blockages, since the taps and the SRAM pin drivers stand fixed inside
# them and the legalizer refuses fixed cells under a hard blockage. The global placer keeps
# out, and the legalizer moves few cells in.
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    create_blockage -soft -region [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}

# Place the pins
# Pins sit on met3 on the west and east edges and on met2 on the north and south edges, one
# track pitch or more apart.
proc spread_pins {ports edge from to} {
    global die_width die_height pin_depth pin_layer_vertical pin_layer_horizontal dbu
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    if {$edge in {west east}} {
        set layer $pin_layer_horizontal
    } else {
        set layer $pin_layer_vertical
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set track [expr {[$tech_layer getPitch] / double($dbu)}]
    set offset [expr {[$tech_layer getOffset] / double($dbu)}]
    set step [expr {max(1, int(($to - $from) / $count / $track)) * $track}]
    set start [expr {($from + $to - ($count - 1) * $step) / 2}]
    set index 0
    foreach port $ports {
        set along [expr {$start + $index * $step}]
        set along [expr {$offset + round(($along - $offset) / $track) * $track}]
        switch $edge {
            west  { set location [list [expr {$pin_depth / 2}] $along] }
            east  { set location [list [expr {$die_width - $pin_depth / 2}] $along] }
            north { set location [list $along [expr {$die_height - $pin_depth / 2}]] }
            south { set location [list $along [expr {$pin_depth / 2}]] }
        }
        if {$edge in {west east}} {
            set size [list $pin_depth [expr {2 * [$tech_layer getWidth] / double($dbu)}]]
        } else {
            set size [list [expr {2 * [$tech_layer getWidth] / double($dbu)}] $pin_depth]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
}

# Order bus bits
proc bus_ports {name width} {
    set ports {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend ports "$name\[$bit\]"
    }
    return $ports
}

# Lane pins on the west edge between the rows, lane 0 northmost
set lane_ports {}
foreach lane {0 1 2 3} {
    lappend lane_ports lane${lane}_valid lane${lane}_ready {*}[bus_ports lane${lane}_data 152]
}
spread_pins [lreverse $lane_ports] west [expr {$band_low + $macro_halo}] [expr {$band_high - $macro_halo}]

# Output pins on the east edge beside the output buffer
# The low word is read from the upper macro and the high word from the lower one.
set out_data [bus_ports out_data 64]
set out_ports [list {*}[lreverse [lrange $out_data 32 63]] out_ready out_valid {*}[lreverse [lrange $out_data 0 31]]]
spread_pins $out_ports east [expr {$lower_y + $macro_halo}] [expr {$upper_y + $macro_height - $macro_halo}]

# Attitude and AXI pins on the north edge over the register block
set north_pins [list att_valid att_ready {*}[bus_ports att_frame 3] {*}[bus_ports att_motion_x 12] {*}[bus_ports att_motion_y 12] \
    axi_aclk axi_aresetn \
    s_axi_awvalid s_axi_awready {*}[bus_ports s_axi_awaddr 8] \
    s_axi_wvalid s_axi_wready {*}[bus_ports s_axi_wdata 32] {*}[bus_ports s_axi_wstrb 4] \
    s_axi_bvalid s_axi_bready {*}[bus_ports s_axi_bresp 2] \
    s_axi_arvalid s_axi_arready {*}[bus_ports s_axi_araddr 8] \
    s_axi_rvalid s_axi_rready {*}[bus_ports s_axi_rdata 32] {*}[bus_ports s_axi_rresp 2]]
spread_pins $north_pins north $north_x0 $north_x1

# Clock pin in the south-row channel nearest the middle of the edge
set middle [expr {($core_x0 + $core_x1) / 2}]
set clock_x ""
foreach k {0 1} {
    set channel_x [expr {[lindex $south_x $k] + $macro_width + $macro_channel / 2}]
    if {$clock_x eq "" || abs($channel_x - $middle) < abs($clock_x - $middle)} {
        set clock_x $channel_x
    }
}
spread_pins clk south [expr {$clock_x - 1}] [expr {$clock_x + 1}]

# Reset, test and scan pins on the south edge west of the row
set south_ports [list rst_n test_mode scan_en]
foreach chain [bus_ports scan_in 16] out [bus_ports scan_out 16] {
    lappend south_ports $chain $out
}
spread_pins $south_ports south $core_x0 [expr {[lindex $south_x 0] - $macro_halo}]

# Check that every port has a pin
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

save_stage floorplan

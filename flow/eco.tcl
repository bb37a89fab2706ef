# Engineering change on the routed layout

set flow_corners {ss tt ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]
file mkdir $build/reports
set_placement_padding -masters $padded_masters -left 1 -right 1

# Find pins closer than their layer's spacing
# The floorplan rounds each pin to a track, and where the ideal places lie halfway between two
# tracks, rounding can leave neighbours one track apart, with the next gap a track wider. The
# later pin of such a pair moves one track on, and so does each pin after it until a gap can
# take the shift.
proc crowded_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list $bterm [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set moves {}
    foreach axis {x y} {
        set low [expr {$axis eq "x" ? 2 : 3}]
        set high [expr {$axis eq "x" ? 4 : 5}]
        set across [expr {$axis eq "x" ? 3 : 2}]
        set groups [dict create]
        foreach pin $pins {
            dict lappend groups [list [[lindex $pin 1] getName] [lindex $pin $across]] $pin
        }
        dict for {key members} $groups {
            set layer [lindex $members 0 1]
            set spacing [$layer getSpacing]
            set pitch [$layer getPitch]
            set members [lsort -integer -index $low $members]
            for {set index 1} {$index < [llength $members]} {incr index} {
                set previous [lindex $members [expr {$index - 1}]]
                set pin [lindex $members $index]
                if {[lindex $pin $low] - [lindex $previous $high] >= $spacing} {
                    continue
                }
                lset members $index $low [expr {[lindex $pin $low] + $pitch}]
                lset members $index $high [expr {[lindex $pin $high] + $pitch}]
                lappend moves [list [lindex $pin 0] $axis $pitch]
            }
        }
    }
    return $moves
}

# Find the clock pins that are slow at the typical corner
# Sign-off holds each register's clock pin to 150 ps at tt. The flow's trees are judged at ss, and
# in run signoff-fourth 41 registers behind three clock gates were at 152 to 156 ps.
proc typical_slew {pin} {
    sta::redirect_string_begin
    report_slews $pin -corner tt -digits 4
    set text [sta::redirect_string_end]
    set worst 0.0
    foreach {all value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

proc slow_clock_pins {limit} {
    set slow {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock] || [get_property $pin slew_max_rise] < $limit} {
            continue
        }
        if {[typical_slew $pin] > $limit} {
            lappend slow $pin
        }
    }
    return $slow
}

# Name the next larger clock buffer or clock gate
proc larger_clock_buffer {master} {
    if {[regexp {^(sky130_fd_sc_hd__clkbuf_)([0-9]+)$} $master all stem size] && $size < 16} {
        return $stem[expr {$size < 4 ? 4 : 2 * $size}]
    }
    if {[regexp {^(sky130_fd_sc_hd__s?dlclkp_)([0-9]+)$} $master all stem size] && $size < 4} {
        return $stem[expr {2 * $size}]
    }
    return ""
}

# Find the registers that a clock gate clocks
# The gated clock is followed through clock buffers to the registers' clock pins.
proc gated_registers {gate} {
    set registers {}
    set pending [list [get_pins -of_objects $gate -filter "direction == output"]]
    while {[llength $pending]} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set inst [get_property $load instance]
            if {[regexp {__clkbuf_[0-9]+$} [get_property $inst ref_name]]} {
                lappend pending [get_pins -of_objects $inst -filter "direction == output"]
            } elseif {[get_property $load is_register_clock]} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

proc worst_pin_slack {insts pin_name property} {
    set worst 1e30
    foreach inst $insts {
        foreach pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == $pin_name"] {
            set slack [get_property $pin $property]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Extract the routed layout with the slow corner's rules
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Choose the SRAM inputs that are driven from far away
# Repair can rebuffer a data input of an SRAM from a cell far from the macro. Sign-off read the
# met4 run of one such net into lane 1's low SRAM (from an inverter 500 um away) at a side-area
# ratio of 3,985 against 3,843, where this stage's check read 487 for the same wires (run
# release). A buffer at each input whose driver stands over 100 um from the pin ends the long run
# at a standard cell; inputs with less than 0.5 ns of setup slack are left as they are.
set far_sram_inputs {}
foreach sram $srams {
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {$distance > 100.0 && $slack ne "" && $slack > 0.5} {
            lappend far_sram_inputs [list $iterm $px $py $distance]
        }
    }
}

# Let a layout with faults end its incremental global routes
# The revision's routes do not close, and its congestion stopped the second incremental route of
# run signoff-hold. Its views are written for planning only.
set incremental_args {}
if {[info exists ::env(VIEWS_ALLOW_FAULTS)]} {
    set incremental_args {-allow_congestion}
}

# Every change from here to the routing below falls inside one incremental global route, so that
# the nets of moved pins, of new buffers and of cells that legalization moves are all routed
# again. Buffers inserted before it once left a port net of run north-pins partly unrouted.
global_route -start_incremental {*}$incremental_args
set moved_nets {}

# Take out the fillers
# They make way for new and larger cells, and come back at the end of the stage.
remove_fillers

# Find the antenna load gates
# Antenna repair can add a gate with an open output to a net in place of diodes, and later repair
# can split that net and leave the gate far from the pins it protects. On the layout of run
# signoff-fourth 95 of 237 such gates stood over 100 um from every other pin of their net, one
# 626 um from the clock gate whose enable it loaded, where the enable missed the slew limit.
# Gates nearer than the reach to another pin of their net stay. Taking out every load gate of the
# routing stage before the first route left two nets on met4 over the ratio at sign-off, where
# this stage's check passed them (runs eco-clock-after and eco-gates-free), and taking out none
# left one SRAM input net on met3 over it (run eco-near-gates).
proc antenna_load_gates {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {__(inv|clkinv|buf)_[0-9]+$} [$master getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set input [$inst findITerm A]
        set output [$inst findITerm [expr {[string match *__buf_* [$master getName]] ? "X" : "Y"}]]
        if {$input eq "NULL" || $output eq "NULL" || [$output getNet] ne "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set nearest inf
        set tied 0
        foreach iterm [[$input getNet] getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst} {
                continue
            }
            if {[string match *__conb_* [[$other getMaster] getName]]} {
                set tied 1
            }
            lassign [$other getLocation] other_x other_y
            set nearest [expr {min($nearest, (abs($other_x - $x) + abs($other_y - $y)) / double($dbu))}]
        }
        if {!$tied && $nearest > $reach} {
            lappend found $inst
        }
    }
    return $found
}

# Take out the far load gates of the routing stage
# Their nets are repaired again by the antenna pass below.
foreach inst [antenna_load_gates 50.0] {
    lappend moved_nets [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
}
puts "flow: eco took out [llength $moved_nets] antenna load gates over 50 um from their nets' pins"

# Move the crowded pins and route their nets again
set moved_pins 0
foreach move [crowded_pins] {
    lassign $move bterm axis shift
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$axis eq "x"} {
        set x [expr {$x + $shift / double($dbu)}]
    } else {
        set y [expr {$y + $shift / double($dbu)}]
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size $size
    lappend moved_nets [$bterm getNet]
    incr moved_pins
    puts [format "flow: eco moved pin %s to %.2f %.2f on %s" [$bterm getName] $x $y $layer]
}
puts "flow: eco moved $moved_pins pins"

# Buffer the inputs that lost their port buffer
# Repair removes buffers that gain it nothing, and on the layout of run north-pins it had
# removed those of axi_aresetn and s_axi_bready. Each input that meets logic other than one
# buffer, inverter or delay cell gets a buffer at its pin again, held from later repair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_ports {clk axi_aclk}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [regexp {__(buf|bufbuf|clkbuf|inv|clkinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} \
            [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 5.0), [$core xMax] / double($dbu) - 5.0)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + 5.0), [$core yMax] / double($dbu) - 5.0)}]
    # Name the buffer without the bus brackets
    # An instance named att_motion_x[4]_port left sign-off's parasitics check reading its two nets
    # as partly without parasitics.
    regsub -all {[][]} [$bterm getName] _ base
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -location [list $x $y] \
        -buffer_name ${base}_port -net_name ${base}_port]
    lappend port_buffers [get_full_name $buffer]
    lappend moved_nets $net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
    puts "flow: eco buffered input [$bterm getName]"
}
if {[llength $port_buffers]} {
    set_dont_touch [get_cells $port_buffers]
    detailed_placement
}

# Buffer the far SRAM inputs at their pins
set sram_input_buffers {}
foreach entry $far_sram_inputs {
    lassign $entry iterm px py distance
    set pin [sta::db_to_sta_pin $iterm]
    set old_net [$iterm getNet]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $pin \
        -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] -buffer_name sram_in -net_name sram_in]
    lappend sram_input_buffers [get_full_name $buffer]
    lappend moved_nets $old_net [$iterm getNet]
    puts [format "flow: eco buffers %s/%s at its pin, its driver was %.1f um away" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance]
}
if {[llength $sram_input_buffers]} {
    set_dont_touch [get_cells $sram_input_buffers]
    detailed_placement
}

# Route the changed nets again
foreach item $moved_nets {
    if {[$item getWire] ne "NULL"} {
        odb::dbWire_destroy [$item getWire]
    }
}
global_route -end_incremental {*}$incremental_args
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

# Stop on a net left without wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets without wires, such as [join [lrange $unrouted 0 4] {, }]"
}

# Repair antennas
# Sign-off read the side-area ratio of one SRAM read net on met3 at 3,950 against 2,774, where
# this check, counting the diode that the routing stage had put on it, read 1,058. So one pass
# repairs every net within 70% of its limit before the rounds that repair what the check finds.
# With diodes alone, sign-off found an SRAM input net on met4 at a ratio of 3,297 against 3,204
# (run eco-antload), so this pass may use bridges and load gates too.
repair_antennas -ratio_margin 70
detailed_placement
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
proc repair_antenna_rounds {} {
    for {set round 1} {$round <= $::antenna_rounds} {incr round} {
        set violations [check_antennas]
        puts "flow: eco antenna round $round, $violations nets over the ratio"
        if {$violations == 0} {
            break
        }
        repair_antennas -ratio_margin 10 -diode_only
        detailed_placement
        detailed_route -output_drc $::build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
    }
}
repair_antenna_rounds

# Repair timing with sign-off's extraction
# Setup and limits are repaired with the kit's maximum rules, then hold with its minimum rules.
# Both run in the layout mode, which also times the shift paths, and after the antenna pass,
# whose diodes and jumpers had otherwise broken hold on out_ready at tt and ff by 26 ps and left
# 10 pins over the slew limit in run north-pins. The repair routes its own changes and mends the
# antenna faults that they make.
flow_hook eco_setup

# Choose the clock gates whose clocks come later
# The tree balances the registers behind each clock gate, not the gates, so a gate's clock pin
# can come well before the registers that drive its enable and its registers' inputs. In run
# release sign-off read the register block's reset copy into two counters' clock gates at
# -0.107 ns at ss (the gates clocked 2.9 ns before the copy), and lane 3's jitter product
# registers at -0.023 ns (clocked 0.7 ns before the lookup registers that feed them), with
# 0.3 ns and more to spare on the paths that leave them. A later clock at such a gate helps its
# enable and its registers' inputs and reset releases, and costs their outputs and their hold.
# This is decided after the setup repair, on the slow corner's wires. This stage's extraction
# reads data paths about 0.2 ns slower than sign-off's and clocks about 0.3 ns faster (lane 3's
# product registers at -0.26 ns here and -0.04 ns there, run eco-skew-wider), so the choice
# evens out a gate's input and output slack rather than aiming at a figure. A gate whose enable
# or registers' inputs have under 0.2 ns, with 0.2 ns more on its registers' outputs and 0.1 ns
# of hold, gets clock buffers ahead of its clock pin (about 0.22 ns each at ss) for half the
# difference, up to the 0.2 ns that its inputs lack: one to three, fewer where hold, at about
# 0.4 times the slow corner's delay, would fall under 0.05 ns. The hold repair below then
# restores its margin.
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set delayed_gates {}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"] {
    set registers [gated_registers $gate]
    if {![llength $registers]} {
        continue
    }
    set into [expr {min([worst_pin_slack $registers D slack_max], [worst_pin_slack $registers RESET_B slack_max], \
        [worst_pin_slack [list $gate] GATE slack_max])}]
    set out [worst_pin_slack $registers Q slack_max]
    set hold [expr {min([worst_pin_slack $registers D slack_min], [worst_pin_slack $registers RESET_B slack_min])}]
    if {$into < 0.2 && $out - $into >= 0.2 && $hold > 0.1} {
        lappend delayed_gates [list [get_full_name $gate] $into $out $hold]
    } elseif {$into < 0.2} {
        puts [format "flow: eco leaves the clock of %s (enable and inputs %.3f, outputs %.3f, hold %.3f ns)" \
            [get_full_name $gate] $into $out $hold]
    }
}

# Strengthen the slow clock leaves
# Sign-off holds each register's clock pin to 150 ps at tt, while the trees are built and repaired
# at ss. In run signoff-fourth 41 registers behind three clock gates were at 152 to 156 ps, and
# after the setup repair of run eco-antload, which also moves clocks, 16 others were at up to
# 158 ps. The driver of each slow pin's net takes the next larger clock buffer or clock gate,
# before hold is repaired. A leaf buffer already at the largest size is split (below), and ahead
# of a clock gate at the largest size the buffer that clocks it grows. The 16 pins of run
# eco-clock-after sat behind clock gates that only buffers had been sized for. The typical
# corner is judged on the kit's nominal rules, as sign-off extracts it, with 10 ps kept in hand.
set clock_slew_target 0.140
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set resized {}
set split_leaves {}
foreach pin [slow_clock_pins $clock_slew_target] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [get_property $driver instance]
    set larger [larger_clock_buffer [get_property $inst ref_name]]
    if {$larger ne ""} {
        dict set resized [get_full_name $inst] $larger
        continue
    }
    # A leaf buffer at the largest size is split below
    if {[regexp {__clkbuf_[0-9]+$} [get_property $inst ref_name]]} {
        dict lappend split_leaves [get_full_name $inst] [sta::sta_to_db_pin $pin]
        continue
    }
    # A clock gate at the largest size: the buffer ahead of it grows
    set input [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set inst [get_property $driver instance]
    set larger [larger_clock_buffer [get_property $inst ref_name]]
    if {$larger ne ""} {
        dict set resized [get_full_name $inst] $larger
    }
}
global_route -start_incremental {*}$incremental_args
set changed_nets {}

# Take out the load gates that the setup repair left far from their nets' pins
# Their nets are repaired again from where their pins now stand. With diodes alone, sign-off found
# three nets on met4 over the ratio (run eco-clock-after), so bridges and load gates may serve.
set far_gates [antenna_load_gates 50.0]
foreach inst $far_gates {
    lappend changed_nets [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
}
puts "flow: eco took out [llength $far_gates] antenna load gates over 50 um from their nets' pins"
dict for {name larger} $resized {
    puts "flow: eco clock buffer $name to $larger"
    replace_cell $name $larger
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend changed_nets [$iterm getNet]
        }
    }
}
# Put clock buffers ahead of each chosen clock gate
set skew_buffers {}
foreach entry $delayed_gates {
    lassign $entry name into out hold
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
    set arrival_before [get_property $clock_pin arrival_max_rise]
    lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set shift [expr {min(($out - $into) / 2.0, 0.2 - $into)}]
    set count [expr {max(1, min(3, round($shift / 0.22)))}]
    while {$count > 1 && $count * 0.22 * 0.4 > $hold - 0.05} {
        incr count -1
    }
    set load $clock_pin
    for {set index 0} {$index < $count} {incr index} {
        lappend changed_nets [[sta::sta_to_db_pin $load] getNet]
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $load -location $location \
            -buffer_name skew -net_name skew]
        lappend skew_buffers [get_full_name $buffer]
        lappend changed_nets [[sta::sta_to_db_pin $load] getNet]
        set load [get_pins -of_objects $buffer -filter "direction == input"]
    }
    set gained [expr {[get_property $clock_pin arrival_max_rise] - $arrival_before}]
    puts [format "flow: eco delays the clock of %s by %.3f ns with %d buffers (enable and inputs %.3f, outputs %.3f, hold %.3f ns)" \
        $name $gained $count $into $out $hold]
}
if {[llength $skew_buffers]} {
    set_dont_touch [get_cells $skew_buffers]
}

# Split the slow leaves that can't grow
# In run release the 7 registers of lane 1's second counter sat 300 um from their leaf buffer,
# a clkbuf_16, at 153 ps at tt, and the larger buffer ahead of it changed nothing. A copy of the
# leaf, fed from the same net, is put at the middle of the slow registers and drives them, so
# that their arrival stays near their neighbours'.
dict for {name pins} $split_leaves {
    set leaf [$block findInst $name]
    set master [$leaf getMaster]
    set input_net [[$leaf findITerm A] getNet]
    set output_net [[$leaf findITerm X] getNet]
    set copy [odb::dbInst_create $block $master ${name}_split]
    set net [odb::dbNet_create $block [$output_net getName]_split]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $net
    foreach {supply supply_net} [list VPWR VPWR VPB VPWR VGND VGND VNB VGND] {
        [$copy findITerm $supply] connect [$block findNet $supply_net]
    }
    # Where every register of the leaf is slow, the copy takes the farther half
    lassign [$leaf getLocation] leaf_x leaf_y
    set loads 0
    foreach iterm [$output_net getITerms] {
        incr loads [expr {![$iterm isOutputSignal]}]
    }
    if {[llength $pins] >= $loads} {
        set ranked {}
        foreach iterm $pins {
            lassign [[$iterm getInst] getLocation] x y
            lappend ranked [list $iterm [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
        }
        set pins {}
        foreach entry [lrange [lsort -integer -decreasing -index 1 $ranked] 0 [expr {([llength $ranked] + 1) / 2 - 1}]] {
            lappend pins [lindex $entry 0]
        }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
    }
    $copy setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $copy setPlacementStatus PLACED
    lappend changed_nets $input_net $output_net $net
    puts "flow: eco split clock leaf $name, [llength $pins] registers to ${name}_split"
}

# Legalize with the neighbours free to make room
# With the other cells held, a leaf buffer of lane 0's refusal ranges that grew in the band was
# legalized 227 um away, and its 9 registers' clock pins then reached 156 ps at tt (run
# eco-clock-after).
set before [dict create]
foreach name [dict keys $resized] {
    dict set before $name [[$block findInst $name] getLocation]
}
detailed_placement
dict for {name location} $before {
    lassign $location old_x old_y
    lassign [[$block findInst $name] getLocation] x y
    puts [format "flow: eco clock buffer %s moved %.1f um" $name [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
}
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental {*}$incremental_args
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
repair_antennas -ratio_margin 70
detailed_placement
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
repair_antenna_rounds
puts "flow: eco strengthened [dict size $resized] clock buffers"

flow_hook eco_hold

# Report the clock pins still slow at the typical corner
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
puts "flow: eco clock pins over [expr {$clock_slew_target * 1000}] ps at tt: [llength [slow_clock_pins $clock_slew_target]]"

# Check antennas as sign-off reads them
# Sign-off reads the layout from DEF with the platform's technology and cell abstracts, and with
# those the same wires read about 4 to 8 times higher on met4 than with the kit's abstracts that
# this flow reads: a net into a register of the matcher read 801 here and 3,218 there, against a
# limit of 3,130, and a net into an SRAM data input 487 and 3,985 against 3,843 (run release).
# A second session of this tool reads the stage's DEF with sign-off's abstracts and lists the pins
# that break a rule.
proc signoff_antenna_faults {round} {
    global build sram_lef
    set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
    write_def $build/eco_antenna.def
    set script [open $build/eco_antenna.tcl w]
    puts $script "read_lef $platform/sky130_fd_sc_hd.tlef"
    puts $script "read_lef $platform/sky130_fd_sc_hd_merged.lef"
    puts $script "read_lef $sram_lef"
    puts $script "read_def $build/eco_antenna.def"
    puts $script "check_antennas -report_file $build/reports/eco_antenna_$round.rpt"
    close $script
    exec [info nameofexecutable] -threads 4 -exit $build/eco_antenna.tcl > $build/logs/eco_antenna_$round.log 2>@1
    set faults {}
    set pin ""
    set file [open $build/reports/eco_antenna_$round.rpt]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $faults} {
            lappend faults $pin
        }
    }
    close $file
    file delete $build/eco_antenna.def
    return $faults
}

# Mend each pin that sign-off's reading breaks
# Three rounds at most, each checked again. A pin with 0.25 ns of setup slack gets a buffer beside it, which ends the long run at the
# buffer's input; a pin with less, or of a cell held from change such as an SRAM input buffer, gets a diode beside it.
for {set round 1} {$round <= 4} {incr round} {
    set faults [signoff_antenna_faults $round]
    puts "flow: eco sign-off antenna round $round, [llength $faults] pins over the ratio"
    if {![llength $faults] || $round == 4} {
        break
    }
    # A layout whose routes do not close has too many to mend this way
    if {[llength $faults] > 100} {
        break
    }
    global_route -start_incremental {*}$incremental_args
    set changed_nets {}
    set antenna_buffers {}
    foreach name $faults {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        lappend changed_nets $net
        if {$slack ne "" && $slack > 0.25 && ![$inst isDoNotTouch]} {
            set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [sta::db_to_sta_pin $iterm] \
                -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] -buffer_name antenna_end -net_name antenna_end]
            lappend antenna_buffers [get_full_name $buffer]
            lappend changed_nets [$iterm getNet]
            puts "flow: eco buffers $name against its antenna"
        } else {
            set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] antenna_end_diode_[incr ::antenna_diodes]]
            [$diode findITerm DIODE] connect $net
            $diode setLocation $px $py
            $diode setPlacementStatus PLACED
            puts "flow: eco puts a diode beside $name"
        }
    }
    if {[llength $antenna_buffers]} {
        set_dont_touch [get_cells $antenna_buffers]
    }
    detailed_placement
    global_connect
    foreach net $changed_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental {*}$incremental_args
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
}
if {[llength $faults]} {
    puts "flow: eco leaves [llength $faults] pins over the antenna ratio as sign-off reads it, such as [lindex $faults 0]"
}

# Fill the rows again
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
save_stage eco

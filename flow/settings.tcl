# Layout settings of the false-event filter

set design_top fef_top
set flow_threads 8

# Views
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set slow_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set typical_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set fast_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $pdk_ref/sky130_sram_macros/lef/$sram_master.lef
if {[info exists ::env(FLOW_SRAM_LEF)]} {
    set sram_lef $::env(FLOW_SRAM_LEF)
}
set sram_kit_lib $pdk_ref/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib
set site unithd
set row_height 2.72
set site_width 0.46

# Floorplan
# Utilization is the synthesized cell area over the placeable core, which is the core less
# each macro with its halo and less the keep-out.
set target_utilization 0.53
set outline_aspect 1.3
set die_margin 10.0
set macro_halo 15.0
set macro_channel 30.0
set edge_channel 30.0
set write_channel 60.0
set keepout_size 300.0

# Register block
# The AXI slave, its reset synchronizer and the counters stand in a strip of rows along the
# north edge, above the north row, sized for strip_density. The threshold banks feed the lanes'
# arithmetic in the same cycle, so they stand with the lanes. With the counters' byte carries the
# block grew to 86,204 um2, and at a density of 0.70 it spilled into the corridor and the band
# (5,042 tracks of placed overflow; 3,625 at 0.60 and 943 at 0.50, run strip-density).
set strip_density 0.50
set register_block {u_regs.* u_axi_reset_sync.*}
set register_inputs {s_axi_* axi_* test_mode scan_en}
set register_apart {u_regs.u_neighbour_min.* u_regs.u_hit_mult.* u_regs.u_jitter_frac.*}

# Freeze the outline
# The base netlist's synthesized cell area at RTL freeze (commit fe06a1e) sizes the core, so
# that the group-energy revision keeps the same outline.
set frozen_cell_area 823817.6

# Pins
set pin_layer_vertical met2
set pin_layer_horizontal met3
set pin_depth 2.0
set pin_least_pitch 0.92
set lane_pin_pitch 1.36
set north_ports {att_* axi_* s_axi_*}

# Layers
set signal_layers met1-met4
set top_signal_layer met4

# Power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 110.0
set strap5_width 3.2
set strap5_pitch 60.0

# Electrical repair
# Slew and capacitance are repaired after the tree and on the global routes to this share, in
# percent, below their limits, so that detours of the detailed routes stay within them. On the
# global routes, repair and routing take up to electrical_rounds more rounds.
set electrical_margin 10
set electrical_rounds 2

# Clock tree
# Hold is repaired to this margin at the slow, typical and fast corners. The tools' hook file may add
# options of the tree builder.
set hold_margin 0.05
set cts_extra_args {}
# Cells that balance the two trees, with their delay at the slow corner in ns
set balance_cells_by_size {sky130_fd_sc_hd__clkdlybuf4s50_2 0.86 sky130_fd_sc_hd__clkbuf_2 0.20}
set balance_limit 30

# Routing
set antenna_rounds 3

# Placement
# The tools' hook file may add options of the global placer.
set place_extra_args {}
# The placer packs the band to this density, so that the matcher stays in the band and its
# overflow does not spread into the pockets behind the macros. While placing globally, the east
# block's channels are held to channel_density percent, which leaves room for the queue and output
# logic that belongs there, the strip west of the north pins to strip_west_density percent, and
# the corridor beside the keep-out to corridor_density percent.
set place_density 0.80
set channel_density 40
set strip_west_density 20
set corridor_density 15
# The pocket below the keep-out, east of the corridor, is held to pocket_density percent.
set pocket_density 20
# The corridor's two ends, corridor_mouth um deep, are held to mouth_density percent.
set corridor_mouth 60.0
set mouth_density 30
# Cells kept a site apart from their neighbours in every legalization
# A tie cell or an and2_0 abutting some cells breaks the kit's npc.2 rule. Sign-off's DRC found
# nine such pairs, each with an and2_0.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set sram_driver_chain {sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16}
# The read capture registers stand this far, in um, outside the macro edge of their data pin.
set sram_capture_gap 2.0
set scan_chains 16

# Height of the bands that a scan chain runs along
# A link is about the flop spacing squared over the band, plus a third of the band, which is
# least near 30 um.
set scan_band 30.0

# Reach of the last SRAM pin driver, centre to centre
# Taps stand near the pins in every other row, so the last stage can't always stand closer.
set sram_driver_reach 14.0

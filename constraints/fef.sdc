# False-event filter constraints

# Select the mode
# The layout flow reads func timing with scan_en left free, so that repair also sees the
# shift paths' hold at the functional clock.
if {[info exists ::SIGNOFF_MODE]} {
    set fef_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set fef_mode $::env(SIGNOFF_MODE)
} else {
    set fef_mode func
}
if {$fef_mode ni {func shift layout}} {
    error "fef.sdc: unknown mode $fef_mode"
}

source /opt/signoff/sdc.tcl

# core_clk
if {$fef_mode eq "shift"} {
    create_clock -name core_clk -period 40.0 -waveform {0.0 20.0} [get_ports clk]
} else {
    create_clock -name core_clk -period 9.615 [get_ports clk]
}
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# axi_clk
# In func the AXI clock is the chip's divide-by-two of the core clock, described here as a
# generated clock so that every path between the domains is timed as a synchronous path. The
# tester drives both clock ports in phase in shift.
if {$fef_mode eq "shift"} {
    create_clock -name axi_clk -period 40.0 -waveform {0.0 20.0} [get_ports axi_aclk]
} else {
    create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_aclk]
}
set_clock_uncertainty -setup 0.3 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# Offset window between the clock pins
# The integration window allows axi_aclk to rise 0.0 to 1.0 ns after clk at the block's pins.
# The late end costs core-to-AXI hold and AXI-to-core setup, so 1.0 ns is added to the
# uncertainty of those checks, and the early end is the plain case. A source latency on axi_clk
# would replace the latency that sign-off measures, so it is not used.
if {$fef_mode ne "shift"} {
    set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -setup 0.3
    set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -hold 1.05
    set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -setup 1.3
    set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -hold 0.05
}

# Test controls
# Both controls are static in each mode, so their ports are held by case analysis.
if {$fef_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports test_mode]
}
if {$fef_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM macros
# The macro has only a typical view, so its cell delays carry 10% each way.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram_master]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram_master]

# Slew and fanout limits
# The macros' 0.04 ns limit on their address and mask pins can't be set here, because the
# timer takes a slew limit only on the design, its ports and clocks. The layout stages check it
# themselves, and sign-off reads it from the kit's view.
set_max_transition 1.0 [current_design]

# The fanout limit makes repair build buffer trees for the core reset, scan_en and the
# clock-gate enables, which reach thousands of pins. The clock tree's leaves must keep to it.
set_max_fanout 20 [current_design]

# Scan chains by clock
# Chains 0 to 14 shift on core_clk and chain 15 on axi_clk, as the layout stitches them.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set axi_scan_in {scan_in[15]}
set axi_scan_out {scan_out[15]}

# Port budgets from the mean clock arrival at the registers
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

if {$fef_mode eq "shift"} {
    # Shift budgets
    # The tester strobes every port at a quarter of the 40 ns shift period, AXI ports against
    # their own clock, so that no port is left untimed while the chains shift.
    set core_inputs [get_ports {lane*_valid lane*_data[*] out_ready att_valid att_frame[*] att_motion_x[*] att_motion_y[*]}]
    set core_outputs [get_ports {lane*_ready out_valid out_data[*] att_ready}]
    set core_inputs [concat $core_inputs [get_ports $core_scan_in]]
    set core_outputs [concat $core_outputs [get_ports $core_scan_out]]
    set_input_delay {*}$core_outside -max 10.0 $core_inputs
    set_input_delay {*}$core_outside -min 0.0 $core_inputs
    set_output_delay {*}$core_outside -max 10.0 $core_outputs
    set_output_delay {*}$core_outside -min 0.0 $core_outputs
    set_input_delay {*}$axi_outside -max 10.0 [get_ports -filter "direction == input" s_axi_*]
    set_input_delay {*}$axi_outside -min 0.0 [get_ports -filter "direction == input" s_axi_*]
    set_output_delay {*}$axi_outside -max 10.0 [get_ports -filter "direction == output" s_axi_*]
    set_output_delay {*}$axi_outside -min 0.0 [get_ports -filter "direction == output" s_axi_*]
    set_input_delay {*}$axi_outside -max 10.0 [get_ports $axi_scan_in]
    set_input_delay {*}$axi_outside -min 0.0 [get_ports $axi_scan_in]
    set_output_delay {*}$axi_outside -max 10.0 [get_ports $axi_scan_out]
    set_output_delay {*}$axi_outside -min 0.0 [get_ports $axi_scan_out]
} else {
    # Event lanes
    set_input_delay {*}$core_outside -max 4.0 [get_ports {lane*_valid lane*_data[*]}]
    set_input_delay {*}$core_outside -min 0.0 [get_ports {lane*_valid lane*_data[*]}]
    set_output_delay {*}$core_outside -max 4.0 [get_ports lane*_ready]
    set_output_delay {*}$core_outside -min 0.0 [get_ports lane*_ready]

    # Filtered stream
    set_input_delay {*}$core_outside -max 5.0 [get_ports out_ready]
    set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]
    set_output_delay {*}$core_outside -max 5.0 [get_ports {out_valid out_data[*]}]
    set_output_delay {*}$core_outside -min 0.0 [get_ports {out_valid out_data[*]}]

    # Attitude
    set_input_delay {*}$core_outside -max 4.8 [get_ports {att_valid att_frame[*] att_motion_x[*] att_motion_y[*]}]
    set_input_delay {*}$core_outside -min 0.0 [get_ports {att_valid att_frame[*] att_motion_x[*] att_motion_y[*]}]
    set_output_delay {*}$core_outside -max 4.8 [get_ports att_ready]
    set_output_delay {*}$core_outside -min 0.0 [get_ports att_ready]

    # AXI4-Lite
    set_input_delay {*}$axi_outside -max 8.5 [get_ports -filter "direction == input" s_axi_*]
    set_input_delay {*}$axi_outside -min 0.0 [get_ports -filter "direction == input" s_axi_*]
    set_output_delay {*}$axi_outside -max 8.5 [get_ports -filter "direction == output" s_axi_*]
    set_output_delay {*}$axi_outside -min 0.0 [get_ports -filter "direction == output" s_axi_*]

    # Scan ports
    # The tester ignores the scan ports outside shift. They keep half the core period, so that
    # no endpoint is left unconstrained in func, each against its chain's clock.
    set_input_delay {*}$core_outside -max 4.8 [get_ports $core_scan_in]
    set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
    set_output_delay {*}$core_outside -max 4.8 [get_ports $core_scan_out]
    set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
    set_input_delay {*}$axi_outside -max 4.8 [get_ports $axi_scan_in]
    set_input_delay {*}$axi_outside -min 0.0 [get_ports $axi_scan_in]
    set_output_delay {*}$axi_outside -max 4.8 [get_ports $axi_scan_out]
    set_output_delay {*}$axi_outside -min 0.0 [get_ports $axi_scan_out]
}

# Scan enable while the layout is built
# Left free, scan_en is timed so that its buffer tree is repaired too. It changes only in
# shift, at a quarter of the tester's period, so the budget here only keeps the tree short.
if {$fef_mode eq "layout"} {
    set_input_delay {*}$core_outside -max 1.0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}

# Held register access
# The AXI side loads the access into u_hold_address and u_hold_data on the edge that raises the
# request, and changes them only after the core's acknowledge has come back. The core acts on
# them only once the request has passed its two-flop synchronizer, at the third core edge after
# the load at the earliest, so their paths into core registers get two core cycles. The
# testbench asserts that both banks are stable for two core cycles before every access.
if {$fef_mode ne "shift"} {
    set held_access [get_cells {u_regs.u_hold_address.* u_regs.u_hold_data.*}]
    set_multicycle_path -setup 2 -end -from $held_access -to [get_clocks core_clk]
    set_multicycle_path -hold 1 -end -from $held_access -to [get_clocks core_clk]
}

# Settings read back
# The settings change only in a write access, and a read access follows a write only after the
# four-phase handshake has closed, so they are stable for many core cycles when u_read_hold takes
# them. Their banks stand with the lanes, far from the read mux, and get two core cycles. The
# testbench asserts the same two cycles of stability before every access.
if {$fef_mode ne "shift"} {
    set settings [get_cells {u_regs.u_neighbour_min.* u_regs.u_hit_mult.* u_regs.u_jitter_frac.*}]
    set_multicycle_path -setup 2 -from $settings -to [get_cells u_regs.u_read_hold.*]
    set_multicycle_path -hold 1 -from $settings -to [get_cells u_regs.u_read_hold.*]
}

# Asynchronous resets
# rst_n and axi_aresetn are asserted asynchronously and released through synchronizers, so
# they have no clocked budget. A delay bound replaces it and hold is not checked. In shift
# the synchronizers are bypassed and each reset reaches every register of its domain, which
# takes the larger bound.
if {$fef_mode eq "shift"} {
    set reset_bound 20.0
} else {
    set reset_bound 4.0
}
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]

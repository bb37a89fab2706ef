# Synthesis of the false-event filter

set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
file mkdir $out_dir

# Read views
# The first Liberty file sets the units; the macro's typical view comes last.
read_liberty $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $pdk_ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef -tech $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pdk_ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Keep scan flops, latch gates and special cells for the layout
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Keep every register of the source
# Equal and constant registers stay, so that sign-off's RTL check pairs them by name and every
# register of the source reaches the scan chains.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_thread_count $::env(SYNTH_THREADS)

# Read the design
read_rtl -top $top -parameter WINDOW_DEPTH=$::env(WINDOW_DEPTH) {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the instantiated clock gates, even one that is always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build like the release's netlist
# synth_choices.txt holds how the synthesis of release 1.3's RTL (commit a1d8c93) built each
# operator, written there by report_choices. Building the operators the same way keeps a small
# change of the RTL from drawing the whole netlist anew, which moves the placement between its
# arrangements (design review K3). Each run writes its own choices for the next release.
synthesize -effort medium -like [file join [file dirname [info script]] synth_choices.txt] -stages $out_dir/stages
write_netlist -flat $out_dir/$top.v
report_choices > $out_dir/choices.txt

# Report
report_results > $out_dir/results.rpt
stat -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt

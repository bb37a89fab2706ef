# Final views for sign-off

set flow_corners {ss tt ff}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Write the layout and its netlist
# The DEF is written before any extraction, which would drop the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
puts "flow: saved $build/final.odb, final.def, final.v and final_pg.v"

# Check the slews at the limited SRAM pins on the final wires
# A layout whose views are written with faults, for planning only, reports an overrun and goes on.
source [file join [file dirname [info script]] sram_drivers.tcl]
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
if {[catch {check_sram_pin_slew $srams [slew_limited_pins $sram_kit_lib] [slew_limit_of $sram_kit_lib] $build/reports/final_sram_slew.rpt} message]} {
    if {![info exists ::env(VIEWS_ALLOW_FAULTS)]} {
        error $message
    }
    puts "$message, which a layout with faults is allowed"
}

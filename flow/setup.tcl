# Session set-up

source [file join [file dirname [info script]] settings.tcl]

# Options and steps of the tools in use
# A hook file of the same name as the stage, where the tools folder has one, runs at the named point.
proc flow_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}
flow_hook settings
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads

# Read views
# The flow reads a copy of the SRAM view without the 0.04 ns pin limit, which repair can't
# meet and stalls on. Placement puts a strong driver beside each limited pin, and the placed
# and final stages stop on a pin over the kit's limit. The routed wires can exceed it until the
# engineering change buffers the far pins. Sign-off reads the kit's view.
# From the clock tree on, the typical and fast corners are loaded beside the slow one, so that
# hold is repaired at each corner that sign-off times. The trees' balance holds at the slow
# corner only, so hold can be tighter at the typical corner than at the fast one. The SRAM has
# only its typical view, in every corner.
if {[info exists flow_corners]} {
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        read_liberty -corner $corner [dict get [dict create ss $slow_lib tt $typical_lib ff $fast_lib] $corner]
        read_liberty -corner $corner $::env(FLOW_SRAM_LIB)
    }
} else {
    read_liberty $slow_lib
    read_liberty $::env(FLOW_SRAM_LIB)
}
if {[info exists ::env(FLOW_DB)]} {
    read_db $::env(FLOW_DB)
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_verilog $::env(SYNTH_NETLIST)
    link_design $design_top
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read constraints
# Stages after the clock tree set clock_tree_built first, so that port budgets follow it. The
# layout is built in the constraints' layout mode, and a report session may name another.
set ::SIGNOFF_MODE layout
if {[info exists ::env(FLOW_MODE)]} {
    set ::SIGNOFF_MODE $::env(FLOW_MODE)
}
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $signal_layers
}

# Find the SRAM macros
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}

# Write the stage's database and DEF
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "flow: saved $build/$name.odb and $name.def"
}

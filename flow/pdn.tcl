# Power grid

source [file join [file dirname [info script]] setup.tcl]

# Join the supplies
# The macros' vccd1 and vssd1 are the block's VPWR and VGND.
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Build the core grid
# Horizontal met5 straps run out to the west and east edges, where the chip's rings feed them.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Tie each macro's met4 supply pins to the met5 straps over it
# The core's met4 straps stop a row short of the macros' pin edges. A strap that ended at the
# edge lay beside a met4 data pin, which the router could not reach.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -grid_over_boundary \
    -halo [list 0 $row_height 0 $row_height]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# List the feed points
# Each met5 strap that reaches the west or east edge of the die is fed at that end, and at no
# other point. The list is written in the form of the sign-off configuration.
set die [$block getDieArea]
set feeds {}
foreach net_name {VPWR VGND} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set reach [expr {($strap5_width / 2)}]
            if {[$box xMin] <= [$die xMin]} {
                lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMin] / double($dbu) + $reach}] $y]
            }
            if {[$box xMax] >= [$die xMax]} {
                lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMax] / double($dbu) - $reach}] $y]
            }
        }
    }
    lappend feeds "sources.$net_name = \[[join $points {, }]\]"
    puts "flow: $net_name fed at [llength $points] strap ends"
}
file mkdir $build/reports
set out [open $build/reports/power_sources.toml w]
puts $out "\[power\]"
puts $out [join $feeds \n]
close $out

save_stage pdn

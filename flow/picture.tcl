# Layout pictures

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)
set width 2000
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE_PNG)

# Draw the estimated congestion
# The heat map is the viewer's own estimate from the nets' boxes (RUDY). The router's overflow by
# layer is in the placement log.
if {[info exists ::env(CONGESTION_PNG)]} {
    save_image -width 2000 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(CONGESTION_PNG)
}

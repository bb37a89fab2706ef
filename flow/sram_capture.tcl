# SRAM read capture registers

# Find the cells from a data pin to its capture register
# The placer's repair may have put buffers or inverters on the read net. They go with the
# register, so that the whole path stays at the pin.
proc capture_chain {net sram} {
    set chain {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach load [$current getITerms] {
            set inst [$load getInst]
            if {$inst eq $sram || ![$load isInputSignal]} {
                continue
            }
            set name [[$inst getMaster] getName]
            if {[string match *u_capture* [$inst getName]] && [[$load getMTerm] getName] eq "D"} {
                lappend chain $inst
            } elseif {[regexp {__(buf|inv|clkbuf|clkinv)_} $name]} {
                lappend chain $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    if {![llength [lsearch -all -inline -glob [lmap inst $chain {$inst getName}] *u_capture*]]} {
        return {}
    }
    return $chain
}

# Place each read capture register against its data pin
# The read data arrives half a cycle after the clock, and the register must take it at the next
# rising edge. Left to the placer, the worst register of run signoff-third stood 2.30 ns of
# buffers and wire from its pin at ss. Each register that a data pin drives, with the buffers
# between, is moved to the pin, just outside the macro's edge, before the chains are stitched
# and the nets are buffered again, and legalization then finds them the nearest free sites.
proc place_capture_registers {srams gap} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set moved 0
    set farthest 0.0
    foreach sram $srams {
        set box [$sram getBBox]
        foreach iterm [$sram getITerms] {
            if {![regexp {^dout[01]\[\d+\]$} [[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
                set y [expr {[$box yMin] - round($gap * $dbu)}]
                set above 0
            } else {
                set y [expr {[$box yMax] + round($gap * $dbu)}]
                set above 1
            }
            foreach inst [capture_chain $net $sram] {
                set master [$inst getMaster]
                set new_x [expr {$x - [$master getWidth] / 2}]
                set new_y [expr {$above ? $y : $y - [$master getHeight]}]
                lassign [$inst getLocation] old_x old_y
                set distance [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
                set farthest [expr {max($farthest, $distance)}]
                $inst setLocation $new_x $new_y
                $inst setPlacementStatus PLACED
                incr moved
            }
        }
    }
    puts [format "sram capture: %d registers and buffers moved to their data pins, the farthest by %.1f um" $moved $farthest]
}

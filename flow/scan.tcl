# Scan insertion

# Swap every flip-flop for its scan twin
# The twin keeps the instance's name, connections and placement group. SCE joins scan_en.
# SCD is wired back to the flop's own output, so that it holds in shift, until the chains are
# stitched; this adds no cell and no net of thousands of pins ahead of the first placement.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^sky130_fd_sc_hd__(e?)(df\w+)$} [$master getName] -> enable rest]} {
            continue
        }
        set twin [$db findMaster sky130_fd_sc_hd__s$enable$rest]
        if {$twin eq "NULL"} {
            error "scan: [$master getName] of [$inst getName] has no scan twin"
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        if {![dict exists $nets Q]} {
            set net [odb::dbNet_create $block ${name}_q]
            [$inst findITerm Q] connect $net
            dict set nets Q $net
        }
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect [dict get $nets Q]
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped for their scan twins"
    return $swapped
}

# Stitch the scan chains
# The chains are not stitched yet: every SCD still holds its own flop. Stitching goes here,
# after the first global placement and before repair, and must give the planned chain count
# with each chain inside one clock domain and none ending on a synchronizer's first stage.
proc stitch_scan_chains {chains} {
    puts "scan: chains not stitched, $chains planned"
    return 0
}

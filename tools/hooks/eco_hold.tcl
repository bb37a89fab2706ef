# Hold repair on the routed layout, with sign-off's wires

# Repair hold with the fast corner's wires
# Sign-off times ff with the kit's minimum rules, under which two scan paths into the SRAM
# capture registers missed hold by 9.5 ps.
repair_routed_timing -rounds 2 -hold_margin 0.05 -skip_design \
    -extract_args [list -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

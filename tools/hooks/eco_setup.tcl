# Setup repair on the routed layout, with sign-off's wires

# Repair setup and limits with the slow corner's wires
# The routed repair extracts with the platform's rules, and on the layout of run north-pins it
# read setup -0.673 ns and 46 pins at their limits where sign-off, with the kit's maximum rules
# at ss, found -0.599 ns and 49 pins over. These rounds extract as sign-off does at ss, and hold
# waits for the next call.
repair_routed_timing -rounds 4 -skip_hold \
    -extract_args [list -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre]

# Setup repair on the routed layout, with sign-off's wires

# Repair setup and limits with the slow corner's wires
# The routed repair extracts with the platform's rules, and on the layout of run north-pins it
# read setup -0.673 ns and 46 pins at their limits where sign-off, with the kit's maximum rules
# at ss, found -0.599 ns and 49 pins over. These rounds extract as sign-off does at ss. They
# keep hold at 0.05 ns on those wires, since rounds that left it at -0.03 ns were undone whole
# (run eco-skew), and the next call repairs hold on the fast corner's wires.
# The repair had stopped at -0.264 ns on its own reckoning, where further steps priced area above
# the period's worth (RSZ-9933), with 60.6% of the core free. Area is priced lower here, and a
# round is routed for any gain. Slews are repaired to 8% under their limit, since sign-off's
# extraction read one repaired net 4% slower than this repair's, at 1.043 ns (run eco-hold-limits).
set_opt_config -area_per_period 20
repair_routed_timing -rounds 4 -hold_margin 0.05 -all_gains -design_args {-slew_margin 8} \
    -extract_args [list -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre]

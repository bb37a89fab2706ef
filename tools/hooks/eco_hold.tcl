# Hold repair on the routed layout, with sign-off's wires

# Repair hold with the fast corner's wires
# Sign-off times ff with the kit's minimum rules. It still read the held access into a counter
# 0.07 ns tighter than this repair did (-0.020 ns against +0.051 ns, run north-pins), and with a
# margin of 0.10 ns it read a path of lane 1's refusal ranges at +0.0005 ns where this repair
# read +0.12 ns (run eco-antenna-read), so hold is repaired to 0.15 ns.
repair_routed_timing -rounds 2 -hold_margin 0.15 -skip_design \
    -extract_args [list -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# Repair the limits that the hold cells broke, with the slow corner's wires
# A hold cell before a lane input register drove 83 fF against its 81 fF limit and a 1.53 ns
# slew at ss, because the hold call repairs no limits and reads the fast corner's wires. This
# call keeps hold at 0.05 ns on the slow corner's wires, since its rounds were otherwise undone
# for hold at -0.03 ns and left 12 pins at up to 1.038 ns (run eco-antenna-read).
repair_routed_timing -rounds 2 -hold_margin 0.05 -design_args {-slew_margin 8} \
    -extract_args [list -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre]

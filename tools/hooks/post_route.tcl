# Repair on the routed layout

# Even out the routed clock trees
# Detours in the crowded north-east lengthened the nets behind some clock gates, and a
# counter's flops ended up to 2.2 ns apart at the slow corner.
repair_clock_tree -rounds 2 \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules]

# Repair timing on extracted wires
# Each round extracts, repairs setup, hold and limits, routes the changes again and keeps the
# round only if it gains. Sign-off read the held access into the counters 0.16 ns tighter on
# hold at ff than this repair did, so hold is repaired to 0.15 ns.
repair_routed_timing -rounds 4 -hold_margin 0.15 \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules]

# Repair on the routed layout

# Even out the routed clock trees
# Detours in the crowded north-east lengthened the nets behind some clock gates, and a
# counter's flops ended up to 2.2 ns apart at the slow corner.
repair_clock_tree -rounds 2 \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules]

# Repair timing on extracted wires
# Each round extracts, repairs setup, hold and limits, routes the changes again and keeps the
# round only if it gains.
repair_routed_timing -rounds 3 -hold_margin 0.02 \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules]

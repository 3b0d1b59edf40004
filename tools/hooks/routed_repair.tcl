# Repair on extracted wires

# Run rounds of setup, hold and limit repair on the extracted routes, each
# routed and extracted again, and keep only the rounds that gain. A stage
# may ask for more hold margin in ::repair_hold_margin.
set hold_margin [expr {[info exists ::repair_hold_margin] ? $::repair_hold_margin : 5}]
repair_routed_timing -rounds 3 -all_gains -setup_margin 0 -hold_margin $hold_margin \
    -design_args [list -slew_margin 10 -cap_margin 10] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $::routing_top_layer]

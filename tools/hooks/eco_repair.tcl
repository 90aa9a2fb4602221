# Routed repair for flow/eco.tcl: laypnr's own repair on extracted parasitics
lassign [split $signal_layers -] bottom_layer top_layer
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/11_eco_drc.rpt]

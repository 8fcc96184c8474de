# repair on extracted wires; each round reroutes what it touched and is undone if it loses
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::extraction_rules] \
    -route_args [list -output_drc $::build/eco/drc.rpt -bottom_routing_layer $::bottom_route_layer \
        -top_routing_layer $::top_signal_layer]

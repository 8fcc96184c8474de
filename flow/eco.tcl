source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
read_stage route

set extraction_rules $platform/rcx_patterns.rules
file mkdir $build/eco

# the last setup and hold misses, on extracted wires, with only the touched nets rerouted;
# fillers go first, since the repair needs the room
remove_fillers
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
    source $::env(ECO_HOOK)
} else {
    extract_parasitics -ext_model_file $extraction_rules
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/eco/drc.rpt -bottom_routing_layer $bottom_route_layer \
        -top_routing_layer $top_signal_layer
}

# fill and supplies again
filler_placement $fill_cells
global_connect
check_placement
check_antennas

write_stage eco

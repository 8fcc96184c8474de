source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
read_stage eco

# sign-off's wires, one file a corner
foreach corner $corners { read_spef -corner $corner $::env(ECO_SPEF).$corner.spef }
file mkdir $build/final

# the misses that sign-off's wires show, and port buffers that the earlier repairs removed
remove_fillers
set port_buffer_cell sg13g2_buf_4
source $::env(FLOW_DIR)/port_buffers.tcl
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $final_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# only the nets that the repair touched are routed again
global_route -start_incremental
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $build/final/drc.rpt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_signal_layer
check_antennas

filler_placement $fill_cells
global_connect
check_placement
write_stage final

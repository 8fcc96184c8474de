source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
read_stage cts

# global route; Metal2 and Metal3 carry the pin access, so they keep the most in hand
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route/congestion.rpt
write_stage route global

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt

repair_antennas $antenna_diode -ratio_margin $antenna_margin

# fill before the detailed route, so the router sees it
filler_placement $fill_cells
global_connect

detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_signal_layer -verbose 1
check_antennas

estimate_parasitics -global_routing
report_stage route $build/route/report.txt
write_stage route

source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
read_stage route

check_placement
global_connect
estimate_parasitics -global_routing
report_stage final $build/final/report.txt
write_stage final

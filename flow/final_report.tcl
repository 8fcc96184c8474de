source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
read_stage final
foreach corner $corners { read_spef -corner $corner $::env(FINAL_SPEF).$corner.spef }
report_stage final $build/final/report.txt

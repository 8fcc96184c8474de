source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_SETUP)
read_stage place

# tree from clk at the south-west corner; the trunk levels get the builder's double-spaced rule
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer_list \
    -sink_clustering_size $clock_sink_cluster -max_skew $clock_max_skew -apply_ndr half

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $build/cts/latency.txt
report_clock_skew >> $build/cts/latency.txt

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts $build/cts/report.txt
write_stage cts

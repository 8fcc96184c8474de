# gates are copied per cluster, so that a gated branch spread over the core is not one long leaf
clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffer_list \
    -sink_clustering_size $::clock_sink_cluster -max_skew $::clock_max_skew -apply_ndr half \
    -clone_clock_gates -sink_clustering_buffer $::clock_leaf_buffer
repair_clock_tree -max_skew $::clock_max_skew -judge_by skew

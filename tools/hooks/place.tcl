# repair stopped on its area price with a third of the core free (RSZ-9933), so speed is
# priced higher, and ends within reach are closed even while the worst one stays open
set_opt_config -area_per_period 10 -close_reachable 1

source constraints/func.sdc

# synthesis aims 0.7 ns inside the clock, the delay of the wires and fanout buffers that
# placement adds on the trellis loop (1 ns lost from synthesis to placement without it)
set_clock_uncertainty -setup 0.89 [get_clocks clk]

# test ports as the layout stages time them
# test_mode and scan_en are free, with no path from test_mode and no setup from scan_en, as in
# the flow's settings of the layout, so that synthesis sizes the same paths that layout repairs
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -from [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en]

source constraints/func.sdc

# synthesis aims 0.7 ns inside the clock, the delay of the wires and fanout buffers that
# placement adds on the trellis loop (1 ns lost from synthesis to placement without it)
set_clock_uncertainty -setup 0.89 [get_clocks clk]

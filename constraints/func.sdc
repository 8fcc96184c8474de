source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 6.41 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.19 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]

# functional mode
# the chip holds test_mode low, which keeps the reset synchronizers and the clock gates in use
set_case_analysis 0 [get_ports test_mode]
# and scan_en low, so that every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# sample stream, west edge
set clk_edge [at_mean_arrival clk]
set sample_inputs [get_ports {sample_valid sample_data[*] sample_tag[*] sample_last}]
set_input_delay {*}$clk_edge -max 2.6 $sample_inputs
set_input_delay {*}$clk_edge -min 0.0 $sample_inputs
set_output_delay {*}$clk_edge -max 3.2 [get_ports sample_ready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports sample_ready]

# soft-value stream, east edge
set soft_outputs [get_ports {soft_valid soft_data[*] soft_tag[*] soft_first soft_last}]
set_output_delay {*}$clk_edge -max 3.2 $soft_outputs
set_output_delay {*}$clk_edge -min 0.0 $soft_outputs
set_input_delay {*}$clk_edge -max 2.6 [get_ports soft_ready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports soft_ready]

# register port, south edge
set cfg_edge [at_mean_arrival cfg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_edge -max 8.6 $reg_inputs
set_input_delay {*}$cfg_edge -min 0.0 $reg_inputs
set_output_delay {*}$cfg_edge -max 8.6 $reg_outputs
set_output_delay {*}$cfg_edge -min 0.0 $reg_outputs

# scan ports while the block runs, 40% of the chain's clock period
set clk_scan [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$clk_edge -max 2.564 $clk_scan
set_input_delay {*}$clk_edge -min 0.0 $clk_scan
set_input_delay {*}$cfg_edge -max 8.0 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_edge -min 0.0 [get_ports {scan_in[15]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$clk_edge -max 2.564 $clk_scan_out
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_out
set_output_delay {*}$cfg_edge -max 8.0 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_edge -min 0.0 [get_ports {scan_out[15]}]

# resets
# both resets are asynchronous and enter through two-stage synchronizers, so they keep only the
# specification's 6.0 ns bound and no hold check
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# crossings between clk and cfg_clk
# the clocks are asynchronous; every crossing is a handshake through a two-stage synchronizer
# with its data held stable, so each path keeps the 6.0 ns bound and no hold check
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

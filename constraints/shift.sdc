source /opt/signoff/sdc.tcl

# clocks, 25 MHz from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.19 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]

# scan shift mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# tester timing on the clk ports
set clk_edge [at_mean_arrival clk]
set clk_inputs [get_ports {sample_valid sample_data[*] sample_tag[*] sample_last soft_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {sample_ready soft_valid soft_data[*] soft_tag[*] soft_first soft_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_edge -max 10.0 $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max 10.0 $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# tester timing on the cfg_clk ports
set cfg_edge [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set cfg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$cfg_edge -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0.0 $cfg_outputs

# resets
# both resets are asynchronous; in test mode they bypass the synchronizers and reach the
# registers of both clocks directly, so they keep the specification's 6.0 ns bound from the
# port and no hold check, as in functional mode
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# crossings between clk and cfg_clk
# the tester runs both clocks from separate sources and no chain mixes them; functional crossings
# are handshakes through two-stage synchronizers, so each keeps the 6.0 ns bound and no hold check
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

set design mignonette_eq
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_sdc $::env(FLOW_SDC)
set_thread_count $::env(THREADS)

# views
set macro_masters {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
# the platform's copy of the technology LEF, whose via rules the sign-off reads
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_lefs [lmap master $macro_masters { string cat $kit/sg13g2_sram/lef/$master.lef }]

# corners
set corners {slow fast}
set liberty(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend liberty(slow) $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend liberty(fast) $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set derate_early 0.95
set derate_late 1.05

# test ports in the flow's timing
# the functional constraints hold test_mode and scan_en at 0, and the flow frees both: a
# constant net has no slew in the flow's timer, so the buffer tree of test_mode would go
# unrepaired, and the shift paths from scan_en get their hold repair in the same passes
set flow_free_ports {test_mode scan_en}
# no path from test_mode is timed, because the tester holds it in every mode
set flow_untimed_ports {test_mode}
# setup from scan_en at the functional clock is no real path, because scan_en is low in
# functional mode and the shift constraints time it at 40 ns, so the flow drops that check
# instead of buffering a 13,000-pin net for it
set flow_setup_free_ports {scan_en}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# floorplan
set utilization_target 0.62
set site CoreSite
set core_margin 20.16
set row_halo_side 10.0
set row_halo_core 15.0
set least_gap 50.0
set least_row_width 80.0

# F stands in the north-west, eight rows below the north row's keep-out, because its keep-out
# lies under W0's pins and the rows between the two hold W0's wrapper registers (seven rows)
set island_master RM_IHPSG13_1P_64x64_c2_bm_bist
set island_share_x 0.25
set island_halo 40.0
set island_rows_below 8

# one SRAM pair leaves the rows for a stack at the middle of its edge, because the six row
# macros and their keep-outs leave the south pins too little of a row
set floorplan_option west
if {[info exists ::env(FLOORPLAN_OPTION)]} { set floorplan_option $::env(FLOORPLAN_OPTION) }
set floorplan_options {
    east {
        stack_unit u_traceback
        stack_edge east
        row_units {u_ingest u_whitener}
        gap_shares {0.06 0.06 0.88}
        region_center {0.47 0.50}
    }
    west {
        stack_unit u_ingest
        stack_edge west
        row_units {u_whitener u_traceback}
        gap_shares {0.70 0.30 0.0}
        region_center {0.66 0.50}
    }
}
if {![dict exists $floorplan_options $floorplan_option]} {
    error "floorplan option $floorplan_option is none of [dict keys $floorplan_options]"
}
dict with floorplan_options $floorplan_option {}

# pins
set pins_west {sample_*}
set pins_east {soft_*}
set pins_south {reg_* scan_* test_mode rst_n cfg_rst_n cfg_clk}
set clock_port clk
set clock_ports {clk cfg_clk}
set clock_pin_offset 24.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_list_file flow/mignonette_eq/pins.csv

# tracks on the cells' own grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set bottom_route_layer Metal2
set top_signal_layer Metal5
set route_adjustment {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# power grid
set supply_pins {
    VDD {^VDD$ ^VDD!$ ^VDDARRAY!$}
    VSS {^VSS$ ^VSS!$}
}
set ring {layers {Metal5 TopMetal1} width 5.0 spacing 2.0 offset 4.5}
set rail_width 0.44
# the straps' offsets follow from the core (flow/power.tcl), and the Metal5 pitch is an even
# number of rows, so that both nets lie midway between rails
set strap_metal5 {width 1.6 pitch 98.28}
set strap_topmetal1 {width 2.2 pitch 75.6}
set macro_strap {width 2.0 pitch 10.08 offset 2.0}
set ir_drop_limit 0.03

# regions: prefix, centre as shares of the core, cell density inside
# placement sizes the region from the cells under the prefix, and the floorplan check does the same
set regions [list u_trellis/u_state [list center $region_center density 0.60]]

# scan
set scan_chain_count 16
set scan_config_chain 15
set scan_config_clock cfg_clk
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stage {*/stage1 */stage1$*}

# placement
set place_density 0.66
set sram_registers {read_data* enable_q* write_q* read_q* address_q* write_data_q*}
set sram_register_reach 30.0
set sram_register_rows 6
set place_pad 1
set slew_margin 20
# the first cell behind an input pin and the last before an output pin stay this close to it, so
# that the timing models' one pin capacitance stands for the port's net; the register port and
# the resets have 70 pins in 50 um of the south edge, and their buffers spread up to 62 um away
set port_cell_reach 100.0
set setup_margin 0.0
set hold_margin 0.05
# repair on sign-off's extraction, with sign-off's corner capacitance, where the flow's timer read
# 0.23 ns less slack than sign-off on the same wires; a little is kept in hand for the reroute
set final_setup_margin 0.05
set utilization_band {0.57 0.67}
set place_wns_target -0.32

# spare cells: islands at most a pitch apart, with a denser mix beside the control-heavy units;
# each entry is function, master and count, and the flop and ties are added by the script
set spare_pitch 150.0
set spare_island_width 24.0
set spare_search_step 5.0
set spare_unit_reach 75.0
set spare_control_units {u_factorizer u_ingest u_registers u_traceback}
set spare_config_unit u_registers
set spare_config_islands 2
set spare_mix_datapath {
    nand2 sg13g2_nand2_1 1
    nor2 sg13g2_nor2_1 1
    inv sg13g2_inv_1 1
    aoi21 sg13g2_a21oi_1 1
    oai21 sg13g2_o21ai_1 1
    xnor2 sg13g2_xnor2_1 1
    mux2 sg13g2_mux2_1 1
    buf sg13g2_buf_2 1
    delay sg13g2_dlygate4sd3_1 1
    diode sg13g2_antennanp 1
}
set spare_mix_control {
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    inv sg13g2_inv_1 2
    aoi21 sg13g2_a21oi_1 1
    oai21 sg13g2_o21ai_1 1
    xnor2 sg13g2_xnor2_1 1
    xor2 sg13g2_xor2_1 1
    mux2 sg13g2_mux2_1 1
    buf sg13g2_buf_2 2
    delay sg13g2_dlygate4sd3_1 2
    diode sg13g2_antennanp 2
}
set spare_flop_master sg13g2_sdfrbpq_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_diode sg13g2_antennanp
# the SRAM wrappers' registers along the macro rows lie beside grid points that the macros
# leave without an island, up to 156 um from the nearest island's centre
set spare_reach_limit 160.0

# clock tree
# the tree builder sizes each level by its load from both buffers, and the sink clusters take the
# weaker; with the strongest alone every upper level stayed at it unless the repair's sizing round
# was kept, which turned on a few picoseconds of skew (122 or 516 sg13g2_buf_16, 1.8 mW apart)
set clock_buffer_list {sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_buffer sg13g2_buf_8
set clock_root_buffer sg13g2_buf_16
set clock_sink_cluster 8
set clock_max_skew 0.4
set clock_max_insertion 2.7
set clock_gate_master sg13g2_slgcp_1
set clock_gate_output GCLK
set macro_clock_pin A_CLK
set sram_clock_tolerance 0.1
set sram_clock_delay_cell sg13g2_buf_2
set sram_clock_delay_steps 4

# outline, fixed at the freeze of release 4.0's RTL (commit dee8ef5) from its placed cell area,
# 2,931,487 um2 with every flop a scan flop and the SRAMs included: a 3:2 core at 62% on the site and
# row grid, 5,552 sites by 470 rows, and with the ring margins a die of 2,705.28 by 1,821.96 um
set core_size {2664.96 1776.60}

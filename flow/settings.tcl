# Kit
set top haboob_ecr
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_lef $kit/sg13g2_sram/lef/$sram_master.lef
set cell_lib_slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib_slow $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
set site CoreSite
set row_height 3.78
set site_width 0.48
set main_sdc constraints/func8.sdc

# Synthesis
set core_period_ps 9114
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set buffer_cell {sg13g2_buf_1 A X}

# Clock gates, scan flops, latches, delay and tristate cells come from the
# RTL's wrappers or from later steps, never from mapping.
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_antennanp
}

# ABC's default script gives slow logic on this kit. This one maps for delay
# against the core period and then resizes.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

# Floorplan
# The outline is frozen at run 5's core. Placement is held to the starting
# utilization by the floorplan check, not by resizing the core.
set die_size {4135.2 1047.06}
set core_size {4116.0 1024.38}
set utilization 0.52
set channel_target 350.0
set column_gap 100.0
set switch_depth 340.0
set sram_halo_pin_side 20.0
set sram_halo 10.0
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_tracks 10
set tie_separation 5.0

# Power grid
# The Metal5 pitch is three row pairs and its offset one pair, so that each
# strap lies on a rail of its own net. The width keeps the Metal5 coverage of
# the earlier 21.0 um pitch, about 21%.
set rail_width 0.44
set strap_layer Metal5
set strap_pitch 22.68
set strap_width 2.38
set strap_offset 7.56
set rail_stack_pitch 25.2
set rail_stack_columns 3
set top_layer TopMetal1
set top_width 3.0
set top_pitch 50.4

# Placement
set port_buffer sg13g2_buf_4
set place_density 0.62
set cell_padding 1
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Spare cells
# One cluster a square of the grid that holds logic, so that every logic cell
# lies within about half the square's diagonal of one. Each cluster holds one
# cell of each function, named after its region, its index and the function.
set spare_pitch_x 140.0
set spare_pitch_y 146.3
set spare_min_cells 1
set spare_reach 105.0
set spare_cells {
    nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inverter sg13g2_inv_1 buffer sg13g2_buf_1
    mux2 sg13g2_mux2_1 and_or sg13g2_a21o_1 flop sg13g2_sdfrbpq_1
}

# Clock tree
# Typical and fast corners, for hold repair, clock reports and views
set cell_lib_typ $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_lib_typ $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
set cell_lib_fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib_fast $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
# osc_b's larger port buffer pairs with the combiner input it takes in the
# switch, so that func7's root has func8's rise and fall difference.
set clock_port_buffer(osc_a_clk) sg13g2_buf_4
set clock_port_buffer(osc_b_clk) sg13g2_buf_8
set clock_port_buffer(scan_clk) sg13g2_buf_4
set forwarded_port_buffer sg13g2_buf_8
set root_driver sg13g2_inv_1
set trunk_head_inverter sg13g2_inv_8
set trunk_inverter sg13g2_inv_16
set trunk_levels 4
# The free registers' tap buffer is the small one, whose slower rising edge
# makes up for the falling edges that the tree's large buffers delay.
set free_tap_buffer sg13g2_buf_4
set gate_clone_span 500
# Head of a local tree whose registers' rise runs late, in ns
set gate_pair_threshold 0.030
set gate_pair_gain 0.038
set gate_pair {sg13g2_inv_2 sg13g2_inv_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 400
set cts_min_layer Metal3
set cts_wire_layer Metal4
set pad_pair_delay 0.1
set balance_margin 0.1
set sram_clock_lead 0.2
# Run 20, repaired to 0.05 ns here, met func8 setup by 9 ps at sign-off.
set setup_margin 0.1
set hold_margin 0.1
set design_margin 50
# About one slow-corner insertion delay, with a fast-corner delay above that corner's tree
set copy_delay_cell sg13g2_dlygate4sd3_1
set copy_delay_cells 5
set shift_hold_margin 0.03
set shift_delay_cell sg13g2_dlygate4sd3_1
set shift_delay_step(slow) 0.55
set shift_delay_step(fast) 0.23
set shift_slow_count_inputs rx_*
# Smaller delay cells for the end of a receive chain, with their slow-corner
# delay in a hold analysis
set shift_tail_cells {sg13g2_dlygate4sd1_1 0.20 sg13g2_dlygate4sd2_1 0.27 sg13g2_dlygate4sd3_1 0.55}

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set detail_min_layer Metal1
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
# Rows that the SRAM input diodes may take below the halo, and how far a
# diode may stand from its pin before it goes to the next row, in um
set sram_diode_rows 4
set sram_diode_reach 6.0
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set detail_iterations 30
# Derivative
# A derivative's own settings, which make names, replace those above.
if {[info exists ::env(DERIVATIVE_SETTINGS)]} {
    source $::env(DERIVATIVE_SETTINGS)
}

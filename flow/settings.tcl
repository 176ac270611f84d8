# platform views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $platform_dir/lef/$sram_master.lef]

# the standard cells are timed with the platform's Liberty, which sign-off
# reads too (the kit's newer revision reads about 1% slower); the SRAM and pad
# views come from the kit, because the platform's copy of the SRAM view gives
# A_DOUT a max_capacitance of 6.4e-14 pF, which stops the resizer
set kit_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_slow_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set slow_libs [list \
    $stdcell_slow_lib \
    $kit_lib_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit_lib_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]

set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_lib_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit_lib_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

# extraction puts Metal5 at about twice the platform's capacitance, since it
# runs between the macro straps, and the lower layers lower. The capacitances
# are fitted to the extracted parasitics of this die at the max RC corner,
# including the longer routes that the detailed router takes, and the
# resistances are the platform's.
set layer_rc {
    Metal2 {2.53519e-03 1.485e-04}
    Metal3 {1.54329e-03 1.892e-04}
    Metal4 {6.31424e-04 1.452e-04}
    Metal5 {6.84051e-04 2.288e-04}
}

set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# synthesis
set abc_period_ps 7518
set abc_driver_cell sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}

# floorplan
set site CoreSite
set target_utilization 0.52
set macro_west_margin 40.0
set macro_edge_margin 30.0
set macro_back_gap 20.0
set macro_halo 10.0
set keepout_size 300.0
set pad_to_core 45.0
set pad_sites_per_side 16
set io_site_length 180.0
set io_bondpad_size 70.0
set io_sealring_offset 70.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# routing layers
set min_routing_layer Metal2
set max_routing_layer Metal5
set layer_adjustment 0.3
set supply_layers {TopMetal1 TopMetal2}

# power grid
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 10.0
set pad_link_width 30.0

# placement
set place_density 0.62
set tie_separation 5
set slew_margin 20
set cap_margin 10
set setup_margin 0.05
set clock_gate_reach 25.0

# scan stitching
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set scan_band 50.0
set scan_lockup {sg13g2_dllrq_1}
set scan_out_gate {sg13g2_and2_1}
set sync_first_stage *stage1_reg
set scan_clock_port core_clk

# clock tree
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# left to choose, the tree builder puts sg13g2_buf_16 at every level and
# dummy loads on short branches; buf_8 in the tree, buf_4 at the leaves and
# no dummy loads take half the clock power for the same slack, and weaker
# leaves spread the gated branches' arrivals
set cts_tree_buffer sg13g2_buf_8
set cts_sink_buffer sg13g2_buf_4
set cts_dummy_load -dont_use_dummy_load
set cts_max_wire 400
set cts_max_fanout 8
set cts_leaf_span 300
set clock_domains {core_clk bus_clk spi_clk}
set clock_gate_cells {sg13g2_slgcp_* sg13g2_lgcp_*}
set gate_output_buffer sg13g2_buf_8
set gate_output_reach 30.0
set gate_delay_buffer sg13g2_buf_4
set gate_delay_tolerance 0.05
set gate_delay_buffers_max 8
set clock_skew_target 0.6
# bus_clk's 576 gated ingress flops reach their clock pins about 0.7 ns
# after its ungated ones, which hold the port registers, and port skew counts
# from the domain's mean, so the ungated flops are delayed to that mean plus
# the offset. The offset is what the gated registers' mean gains from the
# tree stage's estimate to extraction, while the ungated mean keeps its value.
set ungated_balance_clocks {bus_clk}
set ungated_balance_offset {bus_clk 0.35}
set macro_clock_port core_clk
set macro_clock_pins {A_CLK A_BIST_CLK}
set clock_tap_buffer sg13g2_buf_8
set macro_clock_lead 1.0
set clock_tap_delay 0.15
# a tap's unbuffered wire, in ns per mm at the slow corner
set clock_tap_wire_delay 0.3
set clock_mux_pattern *_clk_mux.u_cell
set clock_mux_functional_pin A0
set clock_mux_test_pin A1
# the SRAM's Liberty allows a 0.5952 ns edge on its inputs at the slow
# corner, and the repair judges the driver's edge, not the edge at the end of
# a long wire, so every macro input over this target gets a buffer at the pin
# after each repair
set macro_input_slew_target 0.45
set macro_input_buffer sg13g2_buf_4
# about 40% of the cells' Liberty limit (2.5 ns) at the slow corner, where
# a gate's delay grows steeply with a slower edge at its input
set data_slew_target 1.0
set slow_driver_buffer sg13g2_buf_4
set hold_margin 0.1
set shift_sdc constraints/shift.sdc
set shift_hold_margin 0.2
set hold_buffer_percent 20
set line_bus_ports {line_fp line_a_data[*] line_b_data[*]}
set line_hold_cell sg13g2_dlygate4sd3_1
set line_hold_margin 0.15
set line_hold_cells_max 8
set power_recovery_percent 100

# spare cells
set spare_fraction 0.02
set spare_grid 180.0
set spare_reach 150.0
set spare_cells {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_and2_1 sg13g2_xor2_1}
set spare_flop sg13g2_dfrbp_1

# routing
set route_setup_margin 0.25
set route_cap_margin 25
# Metal3 keeps 55% of its tracks, because at 50% the incremental route after
# repair overflows by a track where the ingress FIFO's gated clocks cross
set route_layer_adjustments {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10
# a macro's input pin or a gate that a macro drives counts as protected by a
# diffusion within this distance of its diode's start, which for a pin is
# outside the macro halo, where the rows begin, so that a pin's wire to its
# nearest diffusion stays within about 30 um
set macro_diode_reach 20.0
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_gap_cells {sg13g2_fill_2 sg13g2_fill_1}
set decap_coverage 0.78
set decap_minimum 0.70
set route_iterations 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set physical_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner bondpad_*}

set design toulon_chip

# libraries
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
}

set liberty(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set liberty(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set liberty(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  lappend liberty(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend liberty(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
  lappend liberty(typ) $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# floorplan
set core_utilization 0.53
set check_utilization {0.50 0.62}
set core_site CoreSite
set core_grid 30.24
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# pad ring, west and east listed south to north, north and south west to east
set io_corner sg13g2_Corner
set io_bondpad bondpad_70x70
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
set pads(west) {
  u_pad_iovdd_west_0
  u_pad_ts_in_data_0 u_pad_ts_in_data_1 u_pad_ts_in_data_2 u_pad_ts_in_data_3
  u_pad_vdd_west_0
  u_pad_ts_in_clk u_pad_ts_in_valid u_pad_ts_in_sync u_pad_ts_in_err
  u_pad_vss_west_0
  u_pad_ts_in_data_4 u_pad_ts_in_data_5 u_pad_ts_in_data_6 u_pad_ts_in_data_7
  u_pad_iovss_west_0
}
set pads(east) {
  u_pad_iovdd_east_0
  u_pad_ts_out_data_0 u_pad_ts_out_data_1 u_pad_ts_out_data_2 u_pad_ts_out_data_3
  u_pad_vdd_east_0
  u_pad_ts_out_valid u_pad_ts_out_sync u_pad_ts_out_clk
  u_pad_vss_east_0
  u_pad_ts_out_data_4 u_pad_ts_out_data_5 u_pad_ts_out_data_6 u_pad_ts_out_data_7
  u_pad_iovss_east_0
  u_pad_core_clk
}
set pads(south) {
  u_pad_rst_n u_pad_test_mode u_pad_scan_en
  u_pad_iovdd_south_0 u_pad_vdd_south_0
  u_pad_spi_sck u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_irq
  u_pad_vss_south_0 u_pad_iovss_south_0
}
set pads(north) {
  u_pad_vdd_north_0 u_pad_iovdd_north_0 u_pad_vss_north_0
  u_pad_vdd_north_1 u_pad_iovss_north_0 u_pad_vss_north_1
}

# srams: rows along the north and south core edges, one strip on each side
set macro_spacing 20
set macro_corner_gap 60
set macro_halo 5
set macro_rows {
  north R0   west  {u_nnz_in u_mv_in u_mv_out}
  south MX   east  {u_coef0 u_coef1 u_nnz_out}
  west  R90  middle {u_es_in}
  east  R270 middle {u_out_buf}
}

# power grid
set pdn_ring_width 10.0
set pdn_ring_spacing 5.0
set pdn_ring_offset 5.0
set pdn_pad_clearance 10.0
set pdn_rail_width 0.44
set pdn_tm1 {width 2.2 pitch 75.6 offset 13.6}
set pdn_tm2 {width 2.2 pitch 75.6 offset 13.6}
set pdn_row_m5 {width 2.0 pitch 25.2 offset 6.3}
set pdn_strip_tm1 {width 4.0 pitch 25.2 offset 6.3}
set tm2_wide 5.0
set tm2_wide_space 5.0
set tm2_wide_run 50.0

# straps from each core supply pad's own pin to its ring, layer by side and rail
set pdn_pad_straps {
  north {VDD TopMetal2 VSS TopMetal1}
  south {VDD TopMetal2 VSS TopMetal1}
  west {VDD TopMetal2}
  east {VDD TopMetal2}
}
set pdn_pad_strap_min 5.0
set pdn_pad_strap_max 25.0

# placement
set place_density 0.60
set place_max_fanout 8
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set min_signal_layer Metal2
set max_signal_layer Metal5
# signals route on Metal1 to Metal5 at most (specification, section Power)
set signal_top_layer Metal5

# modes timed after the clock tree, each in a scene a corner
set scene_modes {shift capture}

# setup repair behind the clock tree and on global routes
set setup_repair_options {}

# eco on the routed database: margins of its repair
set eco_setup_margin 0.3
set eco_setup_target 0.0
set eco_hold_margin 0.05

# scan
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_sdfbbp_1 sg13g2_sdfbbp_1
}
set scan_chains 8
set scan_group_gates {*u_gate_grp0[./]* *u_gate_grp1[./]* *u_gate_grp2[./]* *u_gate_grp3[./]*}
set scan_enable_pad u_pad_scan_en
set scan_in_pad u_pad_ts_in_data_%d
set scan_out_mux {*g_scan_output?%d?*u_scan_output*u_mux}
set scan_out_pin A1
set scan_sync_first_stage {*[./]first *[./]first$*}
set scan_band 40.0
set scan_buffer sg13g2_buf_1
set scan_balance 1
set scan_group_tolerance 0.10

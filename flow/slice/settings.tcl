set design ule_slice
set script_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(SLICE_BUILD)
set netlist $::env(SLICE_NETLIST)
set sdc_file $::env(SLICE_SDC)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set flavours {R L SL}
set macro_masters {fakeram_256x128 fakeregfile_64x64}

# floorplan
# 334 x 0.432 um by 67 x 2.16 um, as derived in Slice placement runs, Outline
set core_width 144.288
set core_height 144.72
set core_margin 2.16
set utilization_target 53.0
set utilization_tolerance 4.0

# macros
set filter_master fakeram_256x128
set regfile_master fakeregfile_64x64
set hold_pattern {u_hold_buffer.*}
set staging_pattern {u_stage_buffer.*}
# macro origins snap to 0.432 um in x and 2.16 um in y, which keeps rows, M5 straps and M4 pins on their grids
set macro_grid_x 0.432
set macro_grid_y 2.16
set regfile_channel 17.28
set hold_row_y 58.32
set staging_row_y 99.36
set macro_halo_x 1.08
set macro_halo_y 1.08
set thin_row_limit 14.0
# room for about five hold buffers on each macro input beside the pin edge
set hold_room_width 4.32

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layer_north_south M5
set pin_min_tracks 2
set south_pin_groups {req_* rsp_* cmt_* cfg_* sts_* scan_*}
set north_pin_groups {dram_req_* dram_rd_* dram_ack_* dram_init_done}
set middle_pins {rst_n clk}
set pin_edge_margin 2.16
set pin_depth 0.048

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set macro_strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3}
set power_pin_layer M6
set macro_grid_halo 0.54

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set layer_adjustment 0.25

# scan
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_band_height 2.16
set scan_port_buffer BUFx4_ASAP7_75t_R
set scan_enable_max_fanout 128

# placement
set place_density 0.62
set place_seed 1
set cell_pad_sites 1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* ICG*}
set flow_derate_cells {SDFH* ICG*}
set flow_derate 0.10
set setup_margin 0
set report_path_count 20

# timing views
set view_tree_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# stages
set stage_floorplan 2_floorplan
set stage_scan 3_scan
set stage_gplace 4_gplace
set stage_stitch 5_stitch
set stage_place 6_place
set stage_view_tree 6_view_tree

set design ule_top
set script_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(TOP_BUILD)
set netlist $::env(TOP_NETLIST)
set sdc_file $::env(TOP_SDC)
set slice_lef $::env(TOP_SLICE_LEF)
set slice_lib $::env(TOP_SLICE_LIB)
set threads 4

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set flavours {R L SL}
set memory_masters {fakeram_256x64 fakeram7_256x32}
set slice_master ule_slice
# the platform gives M8 and M9 no resistance, which stops drop analysis, so the extraction rules' values are set
set power_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# floorplan
# two slices side by side and a row of them on each side of the spine (Top-level placement runs, Outline)
set slice_channel 4.32
set spine_height 108.0
# a band of rows between each slice's DRAM edge and the die edge takes the DRAM ports' buffers and hold cells
set dram_edge_gap 4.32
set slices {
  u_slice0 west north R0
  u_slice1 east north R0
  u_slice2 west south MX
  u_slice3 east south MX
}
# origins of blocks and memories snap to 0.432 um in x and 2.16 um in y, the common grid of sites, rows and M3 to M6 tracks
set macro_grid_x 0.432
set macro_grid_y 2.16

# memories at the west end, back to back about the middle of the spine
set table_master fakeram_256x64
set tags_master fakeram7_256x32
set table_x 25.92
set memory_gap 2.16
set macro_halo 1.08
# the memories' grid stops short of the cut rows, so the rails beside them keep their vias
set memory_grid_halo 0.54
# room for about five hold buffers on each memory input beside its pin edge, kept free of the placer's cells
set hold_room_width 4.32

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set west_pin_layers {M4 M6}
set east_pin_layers {M4 M6}
set pin_track_stride 2
set pin_edge_margin 2.16
set strap_clearance 0.1
set west_pin_groups {host_req_* clk rst_n host_rsp_*}
set east_pin_groups {apb_pclk apb_presetn apb_* scan_en test_mode scan_in* scan_out*}

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
# the slices' whole current comes down M7 to M9, so those straps are twice as dense as the spine alone needs
set strap_m7 {-width 0.544 -spacing 0.192 -pitch 5.4 -offset 1.0}
set strap_m8 {-width 2.0 -spacing 1.0 -pitch 10.8 -offset 2.0}
set strap_m9 {-width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0}
set memory_strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3}
# pdngen's default cut arrays break the V6 and V8 spacing rules of the deck
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set layer_adjustment 0.25

# scan
set scan_enable_port scan_en
# inputs that the functional mode holds by case analysis
set case_analysis_ports {scan_en test_mode scan_in*}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
# chains 32 to 38 hold the clk flops and chain 39 the pclk flops
set scan_chains {
  clk  {32 33 34 35 36 37 38}
  apb_pclk {39}
}
set sync_first_stages {*.u_request.stage1$* *.u_acknowledge.stage1$* *.u_core_up.stage1$*}
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_leaf_fanout 24
set scan_enable_fanout 12
# after the tree, chains are ordered leaf by leaf, in a snake over bands of this height
set scan_band_height 2.16

# placement
# RVT port buffers, whose delay the inputs' hold needs (the inputs may change at the mean clock arrival)
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_buffer_pattern {^(input|output)[0-9]+$}
set place_density 0.55
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* ICG*}
set flow_derate_cells {SDFH* ICG*}
set flow_derate 0.10
set report_path_count 20

# stages
set stage_floorplan 2_floorplan
set stage_scan 3_scan
set stage_gplace 4_gplace
set stage_stitch 5_stitch
set stage_place 6_place

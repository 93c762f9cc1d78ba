source [file join [file dirname [file normalize [info script]]] load.tcl]

read_physical
read_timing SS
read_verilog $netlist
link_design $design
read_constraints

# outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

source $script_dir/macros.tcl

# taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source $script_dir/pins.tcl
source $script_dir/pdn.tcl

check_setup
report_design_area
save_stage $stage_floorplan
exit

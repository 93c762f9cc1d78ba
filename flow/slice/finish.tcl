source [file join [file dirname [file normalize [info script]]] load.tcl]
source $script_dir/settings_backend.tcl

open_corners $stage_route
set reports $build_dir/reports
file mkdir $reports

# antennas
set antennas [check_antennas -report_file $reports/${stage_final}_antenna.rpt]
puts "antenna violations after routing: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/${stage_final}_drc.rpt -droute_end_iter $droute_iterations -verbose 1 \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  puts "router violations after antenna repair: [router_violations $reports/${stage_final}_drc.rpt]"
  set antennas [check_antennas -report_file $reports/${stage_final}_antenna.rpt]
  puts "antenna violations after repair: $antennas"
}

# fill
filler_placement $filler_masters
global_connect
check_placement -verbose

# the database is written before extraction, which drops the router's patches
save_backend_stage $stage_final
extract_handoff $script_dir/load.tcl $build_dir/$stage_final.def $build_dir/$stage_final.spef
read_spef $build_dir/$stage_final.spef
stage_reports $stage_final [repair_scenes]
exit

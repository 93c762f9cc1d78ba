source [file join [file dirname [file normalize [info script]]] load.tcl]
source $script_dir/settings_backend.tcl

set step $::env(TOP_FINISH_STEP)
set reports $build_dir/reports
file mkdir $reports

# stream of the final database with the cells' and the slice's layouts
if {$step eq "gds"} {
  read_db $build_dir/$stage_final.odb
  foreach file $gds_cells {
    require {[file exists $file]} "no layout at $file"
  }
  stream_layout $gds_technology $gds_cells $gds_empty $build_dir/$stage_final.gds
  exit
}

require {$step eq "final"} "TOP_FINISH_STEP is $step, not final or gds"
open_corners $stage_shift_routed $repair_corners

# antennas
set antennas [check_antennas -report_file $reports/${stage_final}_antenna.rpt]
puts "antenna violations after routing: $antennas"
if {$antennas > 0} {
  repair_antennas -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/${stage_final}_drc.rpt -droute_end_iter $droute_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  set antennas [check_antennas -report_file $reports/${stage_final}_antenna.rpt]
  puts "antenna violations after repair: $antennas"
}

# fill
filler_placement $filler_masters
global_connect
check_placement -verbose

set faults [count_wiring_faults]
puts "wiring faults: $faults"
check_routes $reports/${stage_final}_drc.rpt
puts "router violations: [router_violations $reports/${stage_final}_drc.rpt]"

# the database is written before extraction, which drops the router's patches
save_backend_stage $stage_final
extract_handoff $script_dir/load.tcl $build_dir/$stage_final.def $build_dir/$stage_final.spef
read_spef $build_dir/$stage_final.spef
stage_reports $stage_final $repair_corners
exit

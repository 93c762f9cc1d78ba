source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage $stage_stitch

# the stitched chains and the port buffers settle in among the placed cells
global_placement -incremental -timing_driven -routability_driven -density $place_density -random_seed $place_seed \
  -pad_left $cell_pad_sites -pad_right $cell_pad_sites

# repair at the slow corner, with ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

set_placement_padding -global -left $cell_pad_sites -right $cell_pad_sites
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count $report_path_count -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/6_place_paths.rpt
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > $reports/6_place_endpoints.rpt
report_cell_usage > $reports/6_place_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_limits.rpt

save_stage $stage_place
write_verilog $build_dir/$stage_place.v
exit

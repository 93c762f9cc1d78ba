source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage $stage_stitch
repair_limits_only

# port buffers
# buffer_ports passes over inputs under case analysis, so the test inputs lose theirs while it runs.
# The DRAM ports' buffers land in the bands of rows at the die edges.
set held_inputs [get_ports $case_analysis_ports]
unset_case_analysis $held_inputs
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set_case_analysis 0 $held_inputs

# legal places for the chain drivers and the scan_en tree, then repairs
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set report [open $build_dir/$stage_place.timing.rpt w]
puts $report "worst slack [sta::format_time [sta::worst_slack_cmd max] 3] ps"
puts $report "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 3] ps"
close $report
report_worst_slack -max
report_tns
report_design_area
set worst [open $build_dir/$stage_place.worst.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 -sort_by_slack] {
  # a path under a plain maximum delay, such as the reset input's into the bypass of its synchronizer, has no
  # clock at its end and is listed with a dash
  set clock [get_property $path endpoint_clock]
  set clock_name [expr {$clock eq "" ? "-" : [get_property $clock full_name]}]
  puts $worst [format "%9.2f  %-12s %-60s %s" [get_property $path slack] $clock_name \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} \
  > $build_dir/$stage_place.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage_place.limits.rpt

save_stage $stage_place
write_verilog $build_dir/$stage_place.v
exit

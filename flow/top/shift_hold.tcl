source [file join [file dirname [file normalize [info script]]] load.tcl]
source $script_dir/settings_backend.tcl

set step $::env(TOP_SHIFT_STEP)
file mkdir $build_dir/reports
set backend_mode shift

# The functional mode holds the scan inputs at 0, so no stage before this one sees hold from
# scan_in to the chain heads. The tree is built, and the later stages move it only a little.
if {$step eq "tree"} {
  open_corners $stage_cts $repair_corners
  estimate_parasitics -placement
  corner_summary shift_tree $repair_corners

  # hold repair in shift
  with_hold_cells {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  }
  detailed_placement
  check_placement -verbose

  estimate_parasitics -placement
  stage_reports $stage_shift $repair_corners
  save_backend_stage $stage_shift
  exit
}

# Routing moves the scan paths' hold by some ps, and the functional stages after the tree never see
# them, so the routed database is mended once more in shift on extracted wires.
require {$step eq "routed"} "TOP_SHIFT_STEP is $step, not tree or routed"
open_corners $stage_route $repair_corners
set_propagated_clock [all_clocks]
set extraction [list -ext_model_file $extraction_rules]
extract_for_timing {*}$extraction
corner_summary shift_routes $repair_corners

repair_routed_stage $stage_shift_routed $hold_margin_shift_routed
exit

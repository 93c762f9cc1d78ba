source [file join [file dirname [file normalize [info script]]] load.tcl]
source $script_dir/settings_backend.tcl

set step $::env(TOP_SHIFT_STEP)
file mkdir $build_dir/reports
set backend_mode shift

# The functional mode holds the scan inputs at 0 and leaves scan_out and the test-mode reset bypass
# untimed, so the first hold repair after the tree runs in shift and covers those paths with the rest.
if {$step eq "tree"} {
  open_corners $stage_cts $repair_corners
  estimate_parasitics -placement
  corner_summary shift_tree $repair_corners

  # The functional stages see the scan inputs as constants, so the slews of their nets into the slices
  # (a port buffer driving the length of the die, 360 ps at sign-off against the slice view's 300 ps)
  # are repaired here.
  repair_design
  corner_summary shift_tree_limits $repair_corners

  guard_functional_paths $build_dir/$stage_cts.guard
  with_hold_margin {
    with_hold_cells {
      repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent $hold_buffer_percent
    }
  }
  release_functional_paths
  detailed_placement
  check_placement -verbose

  estimate_parasitics -placement
  stage_reports $stage_shift $repair_corners
  save_backend_stage $stage_shift
  exit
}

# Routing moves the scan paths' hold by some ps, and the functional stages never see them, so the
# routed database is mended once more in shift on extracted wires.
require {$step eq "routed"} "TOP_SHIFT_STEP is $step, not tree or routed"
open_corners $stage_route $repair_corners
set_propagated_clock [all_clocks]
set extraction [list -ext_model_file $extraction_rules]
extract_for_timing {*}$extraction
corner_summary shift_routes $repair_corners

guard_functional_paths $build_dir/$stage_route.guard
repair_routed_stage $stage_shift_routed release_functional_paths
exit

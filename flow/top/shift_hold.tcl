source [file join [file dirname [file normalize [info script]]] load.tcl]
source $script_dir/settings_backend.tcl

# The functional mode holds the scan inputs at 0, so no stage before this one sees hold from
# scan_in to the chain heads. The tree is built, and the later stages move it only a little.
set backend_mode shift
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

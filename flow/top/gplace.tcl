source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage $stage_scan

# scan_en gets its own tree at stitching, so the placer must not buffer it
set enable_net [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
$enable_net setDoNotTouch 1

# The timing-driven passes weight nets only, and keep none of their buffers: the repairs after
# buffer_ports buffer what the limits and the placement's timing ask for.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
estimate_parasitics -placement
report_worst_slack -max
report_tns

$enable_net setDoNotTouch 0
save_stage $stage_gplace
exit

source [file join [file dirname [file normalize [info script]]] load.tcl]

# a clock tree for the timing views alone, so that they show a buffered clock pin and
# the tree's insertion delay; the layout itself gets its tree in a later stage
open_stage $stage_place
clock_tree_synthesis -buf_list $view_tree_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
save_stage $stage_view_tree
exit

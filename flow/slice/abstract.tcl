source [file join [file dirname [file normalize [info script]]] load.tcl]

# the views leave out the drivers at the pins, since the top's own cells drive them,
# and the flow's own margins, which sign-off does not apply
set corner $::env(SLICE_CORNER)
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
open_stage $stage_view_tree $corner 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
exit

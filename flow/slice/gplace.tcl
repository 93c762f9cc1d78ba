source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage $stage_scan

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed \
  -pad_left $cell_pad_sites -pad_right $cell_pad_sites

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage $stage_gplace
exit

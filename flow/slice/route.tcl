source [file join [file dirname [file normalize [info script]]] load.tcl]
source $script_dir/settings_backend.tcl

set step $::env(SLICE_ROUTE_STEP)
set reports $build_dir/reports
file mkdir $reports

if {$step eq "global"} {
  open_corners $stage_cts

  # global route, which stops on overflow
  global_route -verbose -congestion_iterations $groute_iterations \
    -congestion_report_file $reports/${stage_groute}_congestion.rpt
  estimate_parasitics -global_routing
  corner_summary routes [repair_scenes]

  # repair on the routes
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin_groute
  with_dram_hold_reserve {
    with_hold_cells {
      repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    }
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -verbose

  estimate_parasitics -global_routing
  stage_reports $stage_groute [repair_scenes]
  save_stage $stage_groute

  # detailed routing waits for timing that a route can close
  set setup [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]
  set hold 0.0
  foreach corner [repair_scenes] {
    set hold [expr {min($hold, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12)}]
  }
  require {$setup >= $groute_setup_floor && $hold >= $groute_hold_floor} \
    [format "global route: setup %.1f ps at SS, hold %.1f ps, beyond the floors of %s and %s ps" \
      $setup $hold $groute_setup_floor $groute_hold_floor]
  exit
}

require {$step eq "detailed"} "SLICE_ROUTE_STEP is $step, not global or detailed"
open_corners $stage_groute
set route_options [list -droute_end_iter $droute_iterations -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
detailed_route -output_drc $reports/${stage_route}_first_drc.rpt {*}$route_options
puts "router violations after the first route: [router_violations $reports/${stage_route}_first_drc.rpt]"

# repair on extracted wires, with the changed nets routed again
set repair_spef $build_dir/${stage_route}_repair.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $repair_spef
read_spef $repair_spef
corner_summary routed [repair_scenes]
global_route -start_incremental
repair_design
repair_scan_enable
repair_timing -setup -setup_margin $setup_margin_route
foreach mode $repair_modes {
  set_mode $mode
  dict for {clock value} [sdc_hold_uncertainty] {
    set_clock_uncertainty -hold [expr {$value + $hold_margin_routed}] [get_clocks $clock]
  }
}
with_dram_hold_reserve {
  with_hold_cells {
    repair_timing -hold -hold_margin $hold_repair_aim -max_buffer_percent $hold_buffer_percent
  }
}
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/${stage_route}_drc.rpt {*}$route_options
puts "router violations after repair: [router_violations $reports/${stage_route}_drc.rpt]"

# the database is written before extraction, which drops the router's patches
save_backend_stage $stage_route
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$stage_route.spef
read_spef $build_dir/$stage_route.spef
stage_reports $stage_route [repair_scenes]
exit

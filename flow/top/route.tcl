source [file join [file dirname [file normalize [info script]]] load.tcl]
source $script_dir/settings_backend.tcl

set step $::env(TOP_ROUTE_STEP)
set reports $build_dir/reports
file mkdir $reports

# Each session starts on ideal port budgets and takes the SDC again once the tree has been evened out,
# because the port budgets count from the registers' mean arrival and a budget with its reference pin
# cannot be set twice.
proc tree_evened {corners} {
  set ::clock_tree_built 1
  read_backend_constraints
  puts [join [slice_clock_lines $corners] \n]
}

if {$step eq "global"} {
  open_corners $stage_shift $repair_corners 0
  set_propagated_clock [all_clocks]

  # global route, which stops on overflow
  global_route -verbose -congestion_iterations $groute_iterations \
    -congestion_report_file $reports/${stage_groute}_congestion.rpt
  estimate_parasitics -global_routing

  # Global routes move the top's deep tree more than the slices' short feeds, so the feeds are chosen
  # again on the routes before the repair.
  global_route -start_incremental
  balance_slices -global_routing
  tree_evened $repair_corners
  corner_summary routes $repair_corners

  # repair on the routes
  repair_design
  repair_timing -setup -setup_margin $setup_margin_route
  with_hold_margin {
    with_hold_cells {
      repair_timing -hold -hold_margin $hold_repair_margin -setup_margin $setup_margin_route \
        -max_buffer_percent $hold_buffer_percent
    }
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -verbose

  estimate_parasitics -global_routing
  stage_reports $stage_groute $repair_corners
  save_stage $stage_groute

  # detailed routing waits for timing that a route can close
  set setup [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}]
  set hold 0.0
  foreach corner $repair_corners {
    set hold [expr {min($hold, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12)}]
  }
  require {$setup >= $groute_setup_floor && $hold >= $groute_hold_floor} \
    [format "global route: setup %.1f ps at SS, hold %.1f ps, beyond the floors of %s and %s ps" \
      $setup $hold $groute_setup_floor $groute_hold_floor]
  exit
}

require {$step eq "detailed"} "TOP_ROUTE_STEP is $step, not global or detailed"
open_corners $stage_groute $repair_corners 0
set_propagated_clock [all_clocks]

detailed_route -output_drc $reports/${stage_route}_drc.rpt -droute_end_iter $droute_iterations -verbose 1 \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
puts "router violations after routing: [router_violations $reports/${stage_route}_drc.rpt]"

set extraction [list -ext_model_file $extraction_rules]
extract_for_timing {*}$extraction
tree_evened $repair_corners
corner_summary routes $repair_corners

repair_routed_stage $stage_route
write_shift_guard $build_dir/$stage_route.guard
exit

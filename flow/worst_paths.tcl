source [file join [file dirname [file normalize [info script]]] timing_inputs.tcl]

set scope $::env(WORST_SCOPE)
set slice_run $::env(WORST_SLICE_SIGNOFF)
set top_run $::env(WORST_TOP_SIGNOFF)
set slice_view $::env(WORST_SLICE_VIEW)
set out $::env(WORST_OUT)
set corner SS
set mode func
set path_count 10
if {$scope ni {slice top flat}} {
  error "worst paths: WORST_SCOPE is $scope, not slice, top or flat"
}

# netlist and parasitics of a level, as its sign-off run wrote them
proc run_files {run} {
  global corner
  set netlist $run/layout/final.v
  set spef $run/parasitics/$corner.spef
  require_file $netlist "sign-off netlist"
  require_file $spef "sign-off $corner parasitics"
  list $netlist $spef
}

read_libraries $corner
set sources {}
if {$scope eq "slice"} {
  lassign [run_files $slice_run] netlist spef
  read_verilog $netlist
  link_design ule_slice
  check_links
  read_spef $spef
  lappend sources $netlist $spef
  read_level_sdc ule_slice $mode $corner
} else {
  lassign [run_files $top_run] top_netlist top_spef
  if {$scope eq "top"} {
    # the slices by their timing view
    require_file $slice_view "slice view"
    read_liberty $slice_view
    read_verilog $top_netlist
    link_design ule_top
    check_links
    read_spef $top_spef
    lappend sources $top_netlist $top_spef $slice_view
  } else {
    lassign [run_files $slice_run] slice_netlist slice_spef
    read_verilog $slice_netlist
    read_verilog $top_netlist
    link_design ule_top
    check_links
    read_spef $top_spef
    foreach slice $slices {
      if {[get_cells -quiet $slice] eq ""} {
        error "worst paths: the top has no instance $slice"
      }
      read_spef -path $slice $slice_spef
    }
    lappend sources $top_netlist $top_spef $slice_netlist $slice_spef
  }
  read_level_sdc ule_top $mode $corner
}

set missing [unannotated_nets]
if {[llength $missing]} {
  error "worst paths: [llength $missing] nets have no parasitics, such as [lrange $missing 0 4]"
}

# the worst paths, whole, for the tables
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pins} -digits 3 > $out.rpt
set lines [list "scope $scope" "mode $mode" "corner $corner" [format "worst setup slack %.3f ps" $worst]]
foreach source $sources {
  lappend lines "source $source"
}
write_lines $out.facts $lines
exit

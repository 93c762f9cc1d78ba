# layout steps that need the place-and-route tool's own commands

proc stream_layout {technology cells allow_empty out} {
  write_gds -tech $technology -cells $cells -allow_empty $allow_empty $out
}

proc count_wiring_faults {} {
  return [check_wiring]
}

proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}

proc extract_for_timing {args} {
  extract_parasitics {*}$args -for_timing
}

proc repair_on_routes {args} {
  repair_routed_timing {*}$args
}

proc clock_tree_options {max_skew max_slew} {
  return [list -no_gate_clones -max_skew $max_skew -max_slew $max_slew]
}

# The router's repairs also buffer nets into and over hardened blocks against switching neighbours,
# which no limit of the constraints asks for. The setting is kept in the database.
proc repair_limits_only {} {
  set_signoff_parts -noise_cures 0
}

source [file join [file dirname [file normalize [info script]]] timing_inputs.tcl]

set corner $::env(CHECK_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(CHECK_OUT)
set name ${mode}_$corner
set path_count 10
file mkdir $out
set faults {}

# an error while loading or timing fails the session like any other fault
if {[catch {
  load_flat $corner $mode

  set missing [unannotated_nets]
  if {[llength $missing]} {
    lappend faults "[llength $missing] loaded nets have no parasitics, such as [lrange $missing 0 4]"
  }

  # setup and hold, in ps
  set figures {}
  foreach {side check} {max setup min hold} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    if {abs($worst) > 1e15} {
      lappend faults "no $check check was timed"
    } elseif {$worst < 0} {
      lappend faults [format "%s slack %.1f ps" $check $worst]
    }
    dict set figures $check [list $worst $total]
  }

  # paths into, out of and between the slices
  set boundary {}
  foreach slice $slices {
    foreach pin [get_pins $slice/*] {
      if {[get_property $pin name] ne "clk"} {
        lappend boundary $pin
      }
    }
  }
  set crossing {}
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      lappend faults "no $check path crosses a slice boundary"
    }
    set ranked [lsort -real -index 0 [lmap end $ends {
      list [expr {[$end slack] * 1e12}] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
    }]]
    foreach entry [lrange $ranked 0 [expr {$path_count - 1}]] {
      lassign $entry slack from to
      lappend crossing [format "  %-5s %9.1f  %s -> %s" $check $slack $from $to]
    }
    report_checks -path_delay $side -through $boundary -group_path_count $path_count -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -fields {cap slew fanout} -digits 1 \
      > $out/${name}_crossing_$check.rpt
    report_checks -path_delay $side -group_path_count $path_count -sort_by_slack -format full_clock_expanded \
      -fields {cap slew fanout} -digits 1 > $out/${name}_$check.rpt
  }
} error]} {
  lappend faults "could not run: $error (see $name.log)"
}

# summary
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set lines {}
lappend lines {*}[lmap origin $input_origins { format "  %s" $origin }]
if {[info exists figures] && [dict size $figures] == 2} {
  lassign [dict get $figures setup] setup_worst setup_total
  lassign [dict get $figures hold] hold_worst hold_total
  lappend lines [format "%-6s %-6s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f  ps  %s" $mode $corner \
    [expr {min(0.0, $setup_worst)}] $setup_total [expr {min(0.0, $hold_worst)}] $hold_total $verdict]
  lappend lines [format "  worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_worst $hold_worst]
} else {
  lappend lines "$mode $corner $verdict"
}
if {[info exists crossing] && [llength $crossing]} {
  lappend lines "  worst paths across a slice boundary (ps):"
  lappend lines {*}$crossing
}
foreach fault $faults {
  lappend lines "  fault: $fault"
}
lappend lines "flat timing $mode $corner: $verdict"
puts [join $lines \n]
write_lines $out/$name.summary $lines
exit [expr {$verdict eq "PASS" ? 0 : 1}]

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

  # hold at each level's own endpoints, flat against the level alone at sign-off, which sizes the
  # hold margin that each level keeps for its place in the whole
  proc alone_hold {level corner mode} {
    set run [signoff_run $level $corner]
    set table $run/timing/$mode/$corner/sta.tsv
    if {$run eq "" || ![file exists $table]} {
      return ""
    }
    set slacks {}
    set channel [open $table]
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "min"} {
        dict set slacks [lindex $fields 5] [expr {[lindex $fields 4] * 1e3}]
      }
    }
    close $channel
    if {![dict size $slacks]} {
      error "$table holds no hold slack"
    }
    return $slacks
  }
  set alone [dict create ule_slice [alone_hold ule_slice $corner $mode] ule_top [alone_hold ule_top $corner $mode]]
  set hold_gap {}
  if {[dict get $alone ule_slice] eq "" || [dict get $alone ule_top] eq ""} {
    lappend hold_gap "  hold flat against each level alone: not measured, no sign-off timing of both levels at $corner in $mode"
  } else {
    set gaps [dict create within {} into {} top {}]
    foreach end [find_timing_paths -path_delay min -group_path_count 4000 -endpoint_path_count 1 -sort_by_slack] {
      set pin [get_full_name [get_property $end endpoint]]
      set start [get_full_name [get_property $end startpoint]]
      set flat_slack [expr {[$end slack] * 1e12}]
      if {[regexp {^(u_slice[0-3])/(.+)$} $pin -> slice local]} {
        if {![dict exists [dict get $alone ule_slice] $local]} continue
        set kind [expr {[string match $slice/* $start] ? "within" : "into"}]
        set alone_slack [dict get $alone ule_slice $local]
      } else {
        if {![dict exists [dict get $alone ule_top] $pin]} continue
        set kind top
        set alone_slack [dict get $alone ule_top $pin]
      }
      dict lappend gaps $kind [list [expr {$flat_slack - $alone_slack}] $flat_slack $pin]
    }
    foreach kind {within top} {
      if {[llength [dict get $gaps $kind]] < 100} {
        error "only [llength [dict get $gaps $kind]] endpoints ($kind) could be compared with the level alone"
      }
    }
    foreach {kind title} {within "paths within a slice, against the slice alone" into "paths into a slice, against the slice alone" top "the top's endpoints, against the top alone"} {
      set sorted [lsort -real -index 0 [dict get $gaps $kind]]
      set count [llength $sorted]
      if {!$count} {
        lappend hold_gap "  hold of $title: no endpoint among the 4000 worst"
        continue
      }
      set near [lsort -real -index 0 [lmap entry $sorted { expr {[lindex $entry 1] < 30.0 ? $entry : [continue]} }]]
      set near_line [expr {[llength $near] ? [format "; under 30 ps flat (%d): worst %.1f ps at %s (%.1f ps flat)" \
        [llength $near] [lindex $near 0 0] [lindex $near 0 2] [lindex $near 0 1]] : "; none under 30 ps flat"}]
      lappend hold_gap [format "  hold of %s (%d endpoints): flat less alone median %.1f, 5th percentile %.1f, worst %.1f ps at %s (%.1f ps flat)%s" \
        $title $count [lindex $sorted [expr {$count / 2}] 0] [lindex $sorted [expr {$count / 20}] 0] \
        [lindex $sorted 0 0] [lindex $sorted 0 2] [lindex $sorted 0 1] $near_line]
    }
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
if {[info exists hold_gap]} {
  lappend lines {*}$hold_gap
}
foreach fault $faults {
  lappend lines "  fault: $fault"
}
lappend lines "flat timing $mode $corner: $verdict"
puts [join $lines \n]
write_lines $out/$name.summary $lines
exit [expr {$verdict eq "PASS" ? 0 : 1}]

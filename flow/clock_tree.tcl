source [file join [file dirname [file normalize [info script]]] timing_inputs.tcl]

set scope $::env(CLOCK_SCOPE)
set corner $::env(CHECK_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(CHECK_OUT)
set name ${mode}_$corner
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
file mkdir $out
set faults {}
set rows {}
set details {}

# clock-path slew limits of the SDC, kept as they are set
set clock_slew_calls {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_calls $args
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

# rising clock arrival, midway between early and late so that the symmetric derates cancel, in ps
proc arrival {object} {
  set early [get_property $object arrival_min_rise]
  set late [get_property $object arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e15 || abs($late) > 1e15} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc reached_by {pin clock} {
  expr {$clock in [lmap found [get_property $pin clocks] { get_name $found }]}
}

# register clock pins and the memories' clock pins, gates left out since they are part of the tree
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
      lappend sinks $pin
    }
  }
  # a register file's write clock has no clock-to-output arc, so all_registers leaves it out
  foreach cell [get_cells -hier * -filter "is_memory == 1"] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      if {[sta::is_clock $pin] && [reached_by $pin $clock]} {
        lappend sinks $pin
      }
    }
  }
  lsort -unique $sinks
}

# {pin arrival} of each sink, counted from the clock's source port
proc sink_arrivals {clock sinks} {
  global faults
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set origin [arrival $source]
  if {$origin eq ""} {
    lappend faults "$clock has no arrival at its source [get_full_name $source]"
    return {}
  }
  set found {}
  set unclocked {}
  foreach pin $sinks {
    set time [arrival $pin]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend found [list [get_full_name $pin] [expr {$time - $origin}]]
    }
  }
  if {[llength $unclocked]} {
    lappend faults "[llength $unclocked] sinks of $clock have no arrival, such as [lrange $unclocked 0 2]"
  }
  return $found
}

proc measure_row {label clock arrivals} {
  global mode corner rows details faults skew_limit insertion_limit
  if {![llength $arrivals]} {
    lappend faults "$label has no sinks of $clock"
    return
  }
  set sorted [lsort -real -index 1 $arrivals]
  lassign [lindex $sorted 0] first_pin first
  lassign [lindex $sorted end] last_pin last
  set skew [expr {$last - $first}]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
  set status ""
  if {$skew_limit ne "" && $skew > $skew_limit} {
    lappend faults [format "%s %s skew %.1f ps is over %s ps" $label $clock $skew $skew_limit]
    set status "skew over"
  }
  if {$insertion_limit ne "" && $last > $insertion_limit} {
    lappend faults [format "%s %s insertion %.1f ps is over %s ps" $label $clock $last $insertion_limit]
    set status [string trim "$status insertion over"]
  }
  lappend rows [format "%-10s %-5s %-6s %-3s %7d %9.1f %9.1f %9.1f %9.1f  %s" $label $clock $mode $corner \
    [llength $arrivals] $first $mean $last $skew $status]
  lappend details "  $label $clock earliest [format %.1f $first] ps at $first_pin" \
    "  $label $clock latest [format %.1f $last] ps at $last_pin"
}

# an error while loading or measuring fails the session like any other fault
if {[catch {
  if {$scope eq "slice"} {
    load_slice $corner $mode
  } elseif {$scope eq "top"} {
    load_flat $corner $mode
  } else {
    error "CLOCK_SCOPE is $scope, not slice or top"
  }
  set missing [unannotated_nets]
  if {[llength $missing]} {
    lappend faults "[llength $missing] loaded nets have no parasitics, such as [lrange $missing 0 4]"
  }

  if {$scope eq "slice"} {
    measure_row ule_slice clk [sink_arrivals clk [clock_sinks clk]]
  } else {
    foreach clock [lmap found [all_clocks] { get_name $found }] {
      set all [sink_arrivals $clock [clock_sinks $clock]]
      set own [lsearch -all -inline -not -index 0 -regexp $all {^u_slice[0-9]+/}]
      measure_row ule_top $clock $own
      if {$clock ne "clk"} continue

      # each slice: the top's arrival at its clock entry, and its own registers after it
      foreach slice $slices {
        set entries [get_pins -quiet -of_objects [get_nets $slice/clk] -filter "direction == input && is_hierarchical == 0"]
        set entry_times [lmap pin $entries { arrival $pin }]
        if {![llength $entries] || "" in $entry_times} {
          lappend faults "no arrival at the clock entry of $slice"
          continue
        }
        set origin [arrival [lindex [get_property [get_clocks clk] sources] 0]]
        set entry [expr {[tcl::mathfunc::min {*}$entry_times] - $origin}]
        set inside [lmap item [lsearch -all -inline -index 0 -glob $all $slice/*] { expr {[lindex $item 1] - $entry} }]
        if {![llength $inside]} {
          lappend faults "$slice has no sinks of clk"
          continue
        }
        lappend rows [format "%-10s %-5s %-6s %-3s %7d  clock entry %.1f, own insertion %.1f to %.1f after it" $slice clk $mode \
          $corner [llength $inside] $entry [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside]]
      }
      measure_row across $clock $all
    }
  }

  # slew along the tree, only where the SDC limits it
  if {[llength $clock_slew_calls]} {
    set limits {}
    foreach call $clock_slew_calls {
      set words [lsearch -all -inline -not -regexp $call {^-(clock_path|data_path|rise|fall)$}]
      lassign $words value objects
      set clocks {}
      foreach object $objects {
        if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
          lappend clocks [get_name $object]
        } elseif {![sta::is_object $object]} {
          lappend clocks {*}[lmap found [get_clocks -quiet $object] { get_name $found }]
        }
      }
      if {![llength $clocks]} {
        set clocks [lmap object [all_clocks] { get_name $object }]
      }
      foreach clock $clocks {
        if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
          dict set limits $clock $value
        }
      }
    }
    set tree_pins {}
    foreach cell [get_cells -hier *] {
      if {[get_property $cell is_hierarchical]} continue
      foreach pin [get_pins -of_objects $cell] {
        if {[sta::is_clock $pin]} {
          lappend tree_pins $pin
        }
      }
    }
    dict for {clock limit} $limits {
      set worst 0.0
      set worst_pin ""
      set over 0
      set count 0
      foreach pin $tree_pins {
        if {![reached_by $pin $clock]} continue
        incr count
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
          incr over
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
      if {$over} {
        lappend faults [format "%d of %d clock-tree pins of %s are over the %s ps slew limit, worst %.1f ps at %s" \
          $over $count $clock $limit $worst $worst_pin]
      }
      lappend details [format "  %s clock-tree slew: %d pins, worst %.1f ps at %s, limit %s ps" $clock $count $worst \
        $worst_pin $limit]
    }
  } else {
    lappend details "  clock-tree slew: the SDC sets no clock-path transition limit, so none is checked"
  }
} error]} {
  lappend faults "could not run: $error (see $name.log)"
}

# summary
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set lines {}
lappend lines {*}[lmap origin $input_origins { format "  %s" $origin }]
lappend lines [format "  limits: skew %s, insertion %s" \
  [expr {$skew_limit eq "" ? "none" : "$skew_limit ps"}] [expr {$insertion_limit eq "" ? "none" : "$insertion_limit ps"}]]
lappend lines "  insertion from the level's clock port to each sink, in ps"
lappend lines [format "%-10s %-5s %-6s %-3s %7s %9s %9s %9s %9s" level clock mode cor sinks min mean max skew]
lappend lines {*}$rows {*}$details
foreach fault $faults {
  lappend lines "  fault: $fault"
}
lappend lines "clock tree $scope $mode $corner: $verdict"
puts [join $lines \n]
write_lines $out/$name.summary $lines
exit [expr {$verdict eq "PASS" ? 0 : 1}]

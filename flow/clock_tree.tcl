source [file join [file dirname [file normalize [info script]]] timing_inputs.tcl]

set scope $::env(CLOCK_SCOPE)
set corner $::env(CHECK_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(CHECK_OUT)
set name ${mode}_$corner
file mkdir $out
set faults {}
set rows {}
set slew_rows {}
set details {}

# skew and insertion limits in ps for each level
set limits [dict create]
foreach {level suffix} {ule_slice SLICE ule_top TOP across FLAT} {
  foreach quantity {skew insertion} {
    set variable CLOCK_[string toupper $quantity]_LIMIT_$suffix
    set value [expr {[info exists ::env($variable)] ? [string trim $::env($variable)] : ""}]
    if {![string is double -strict $value] || $value <= 0} {
      lappend faults "$variable is '$value', not a limit in ps"
      set value ""
    }
    dict set limits $level $quantity $value
  }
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
  global mode corner rows details faults limits
  if {![llength $arrivals]} {
    lappend faults "$label has no sinks of $clock"
    return
  }
  set sorted [lsort -real -index 1 $arrivals]
  lassign [lindex $sorted 0] first_pin first
  lassign [lindex $sorted end] last_pin last
  set skew [expr {$last - $first}]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
  set skew_limit [dict get $limits $label skew]
  set insertion_limit [dict get $limits $label insertion]
  set status ""
  if {$skew_limit ne "" && $skew > $skew_limit} {
    lappend faults [format "%s %s skew %.1f ps is over %s ps" $label $clock $skew $skew_limit]
    set status "skew over"
  }
  if {$insertion_limit ne "" && $last > $insertion_limit} {
    lappend faults [format "%s %s insertion %.1f ps is over %s ps" $label $clock $last $insertion_limit]
    set status [string trim "$status insertion over"]
  }
  lappend rows [format "%-10s %-5s %-6s %-3s %7d %9.1f %9.1f %9.1f %9.1f %6s %6s  %s" $label $clock $mode $corner \
    [llength $arrivals] $first $mean $last $skew $skew_limit $insertion_limit $status]
  lappend details "  $label $clock earliest [format %.1f $first] ps at $first_pin" \
    "  $label $clock latest [format %.1f $last] ps at $last_pin"
}

# clock-path transition limits as the timer holds them, read back from its own copy of the constraints
proc clock_slew_limits {} {
  global out name
  set written $out/$name.sdc
  write_sdc -no_timestamp $written
  set reader [interp create -safe]
  $reader eval {
    set found {}
    proc get_clocks {args} { list clocks {*}[lindex $args end] }
    foreach command {get_ports get_pins get_cells current_design} {
      proc $command {args} { list other }
    }
    proc set_max_transition {args} {
      global found
      set flags [lsearch -all -inline -regexp $args {^-}]
      set words [lsearch -all -inline -not -regexp $args {^-}]
      if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
        error "unexpected arguments"
      }
      lassign $words value objects
      if {[lindex $objects 0] ne "clocks" || ("-data_path" in $flags && "-clock_path" ni $flags)} return
      set edges [expr {"-rise" in $flags ? "rise" : "-fall" in $flags ? "fall" : "rise fall"}]
      foreach clock [lrange $objects 1 end] {
        foreach edge $edges {
          lappend found [list $clock $edge $value]
        }
      }
    }
  }
  set channel [open $written]
  set lines [split [read $channel] \n]
  close $channel
  set limits [dict create]
  foreach line $lines {
    if {![regexp {^\s*set_max_transition\s} $line]} continue
    if {[catch {$reader eval $line} error]} {
      interp delete $reader
      error "cannot read the line '$line' of $written: $error"
    }
  }
  foreach entry [$reader eval {set found}] {
    lassign $entry clock edge value
    set value [expr {double($value)}]
    if {![dict exists $limits $clock $edge] || $value < [dict get $limits $clock $edge]} {
      dict set limits $clock $edge $value
    }
  }
  interp delete $reader
  return $limits
}

# every leaf pin and port that a clock passes through, from its source port to the register and memory clock pins
proc clock_networks {} {
  global faults
  set networks [dict create]
  foreach clock [all_clocks] {
    dict set networks [get_name $clock] [get_property $clock sources]
  }
  set unclocked {}
  foreach pin [get_pins -hierarchical * -filter "is_hierarchical == 0"] {
    if {![sta::is_clock $pin]} continue
    set clocks [lmap found [get_property $pin clocks] { get_name $found }]
    if {![llength $clocks]} {
      lappend unclocked [get_full_name $pin]
    }
    foreach clock $clocks {
      dict lappend networks $clock $pin
    }
  }
  if {[llength $unclocked]} {
    lappend faults "[llength $unclocked] pins of the clock network carry no clock, such as [lrange $unclocked 0 2]"
  }
  return $networks
}

proc slew_figure {object edge} {
  set value [get_property $object slew_max_$edge]
  if {![string is double -strict $value] || $value <= 0 || $value > 1e15} {
    return ""
  }
  return $value
}

# the level that a pin belongs to in the flat design
proc level_of {pin_name} {
  if {[regexp {^(u_slice[0-9]+)/} $pin_name -> slice]} {
    return $slice
  }
  return ule_top
}

proc measure_slew {clock clock_limits network} {
  global scope mode corner faults slew_rows details slices
  set rise_limit [dict get $clock_limits rise]
  set fall_limit [dict get $clock_limits fall]
  if {[llength $network] <= [llength [get_property [get_clocks $clock] sources]]} {
    lappend faults "no pins found in the clock network of $clock beyond its source"
    return
  }
  set groups [dict create]
  set over {}
  set missing {}
  foreach pin $network {
    set pin_name [get_full_name $pin]
    set rise [slew_figure $pin rise]
    set fall [slew_figure $pin fall]
    if {$rise eq "" || $fall eq ""} {
      lappend missing $pin_name
      continue
    }
    set level [expr {$scope eq "slice" ? "ule_slice" : [level_of $pin_name]}]
    dict lappend groups $level [list $pin_name $rise $fall]
    if {$rise > $rise_limit || $fall > $fall_limit} {
      lappend over [list $pin_name $rise $fall [expr {max($rise - $rise_limit, $fall - $fall_limit)}]]
    }
  }
  if {[llength $missing]} {
    lappend faults "[llength $missing] clock-network pins of $clock have no slew, such as [lrange $missing 0 2]"
  }

  # the slices' clock pins are hierarchical and carry no slew of their own, so the loads behind each stand for it
  if {$scope eq "top" && $clock eq "clk"} {
    foreach slice $slices {
      set loads [get_pins -quiet -of_objects [get_nets $slice/clk] -filter "direction == input && is_hierarchical == 0"]
      if {![llength $loads]} {
        lappend faults "no loads behind the clock pin of $slice"
        continue
      }
      foreach pin $loads {
        set rise [slew_figure $pin rise]
        set fall [slew_figure $pin fall]
        if {$rise eq "" || $fall eq ""} {
          lappend faults "[get_full_name $pin], behind the clock pin of $slice, has no slew"
          continue
        }
        dict lappend groups $slice/clk [list [get_full_name $pin] $rise $fall]
      }
    }
  }

  dict for {level entries} $groups {
    set worst_rise [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 1 }]]
    set worst_fall [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 2 }]]
    set count 0
    foreach entry $entries {
      if {[lindex $entry 1] > $rise_limit || [lindex $entry 2] > $fall_limit} {
        incr count
      }
    }
    lappend slew_rows [format "%-13s %-5s %-6s %-3s %7d %9.1f %9.1f %6.1f %6.1f %6d" $level $clock $mode $corner \
      [llength $entries] $worst_rise $worst_fall $rise_limit $fall_limit $count]
  }
  set total [llength $network]
  if {[llength $over]} {
    lappend faults [format "%d of %d clock-network pins of %s are over the slew limit (rise %.1f ps, fall %.1f ps)" \
      [llength $over] $total $clock $rise_limit $fall_limit]
    foreach entry [lrange [lsort -real -decreasing -index 3 $over] 0 9] {
      lassign $entry pin_name rise fall
      lappend details [format "  %s slew over: %.1f ps rise, %.1f ps fall at %s" $clock $rise $fall $pin_name]
    }
  } else {
    set worst [lindex [lsort -real -decreasing -index 1 [lmap entry [concat {*}[dict values $groups]] {
      list [lindex $entry 0] [expr {max([lindex $entry 1], [lindex $entry 2])}]
    }]] 0]
    lappend details [format "  %s slew worst: %.1f ps at %s" $clock [lindex $worst 1] [lindex $worst 0]]
  }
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

  # skew and insertion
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

  # slew along the tree, against the clock-path limit of each clock
  set slew_limits [clock_slew_limits]
  set networks [clock_networks]
  foreach clock [lmap found [all_clocks] { get_name $found }] {
    if {![dict exists $slew_limits $clock rise] || ![dict exists $slew_limits $clock fall]} {
      lappend faults "the constraints set no clock-path transition limit on $clock"
      continue
    }
    measure_slew $clock [dict get $slew_limits $clock] [dict get $networks $clock]
  }
} error]} {
  lappend faults "could not run: $error (see $name.log)"
}

# summary
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set lines {}
lappend lines {*}[lmap origin $input_origins { format "  %s" $origin }]
lappend lines "  insertion from the level's clock port to each sink, limits at every corner, in ps"
lappend lines [format "%-10s %-5s %-6s %-3s %7s %9s %9s %9s %9s %6s %6s" level clock mode cor sinks min mean max skew \
  skew<= ins<=]
lappend lines {*}$rows
lappend lines "  worst rising and falling slew at the pins of each clock network, in ps"
lappend lines [format "%-13s %-5s %-6s %-3s %7s %9s %9s %6s %6s %6s" level clock mode cor pins rise fall rise<= fall<= over]
lappend lines {*}$slew_rows {*}$details
foreach fault $faults {
  lappend lines "  fault: $fault"
}
lappend lines "clock tree $scope $mode $corner: $verdict"
puts [join $lines \n]
write_lines $out/$name.summary $lines
exit [expr {$verdict eq "PASS" ? 0 : 1}]

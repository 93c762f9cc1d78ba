# procedures that the back-end stages of both levels share

proc with_hold_cells {script} {
  global hold_cells dont_use
  unset_dont_use [get_lib_cells */$hold_cells]
  uplevel 1 $script
  set_dont_use $dont_use
}

proc save_backend_stage {stage} {
  global build_dir
  save_stage $stage
  write_verilog $build_dir/$stage.v
}

# markers in a report of the router's checker
proc router_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# timing by scene, in ps
proc corner_summary {stage scenes} {
  set lines {}
  foreach name $scenes {
    set scene [sta::find_scene $name]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set line [format "%s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f worst setup %.1f hold %.1f" $stage $name \
      [expr {min(0.0, $setup)}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {min(0.0, $hold)}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}] $setup $hold]
    puts $line
    lappend lines $line
  }
  return $lines
}

# rising clock arrival at a pin, midway between early and late, in ps
proc pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2}
}

proc driver_input {driver} {
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock gates
# The RTL's gates are x1 cells, which need two more levels of tree below them. A larger gate drives its branch
# with one level fewer, and the rest of the tree, balanced to the gated branches, shortens with it.
proc size_clock_gates {pattern cell} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      replace_cell [$inst getName] $cell
      incr count
    }
  }
  puts "clock gates sized to $cell: $count"
}

# register leaves: nets of tree cells that clock flops, reached from the clock port through buffers and an
# even number of inverters, with no clock gate on the way; a list of driver and place
proc upright_leaf {net} {
  global clock_cell_pattern clock_gate_pattern
  set inverters 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match $clock_gate_pattern $master] || ![regexp $clock_cell_pattern $master]} {
      return 0
    }
    if {[string match INV* $master]} {
      incr inverters
    }
    set net [driver_input $driver]
    if {$net eq "NULL"} {
      return 0
    }
  }
  expr {$inverters % 2 == 0}
}

proc register_leaves {} {
  global clock_cell_pattern clock_gate_pattern
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp $clock_cell_pattern $master] || [string match $clock_gate_pattern $master]} {
      continue
    }
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
        set clocks_flops 1
        break
      }
    }
    if {$clocks_flops && [upright_leaf $net]} {
      lappend leaves $driver [box_centre [[$driver getInst] getBBox]]
    }
  }
  puts "register leaves free of clock gates: [expr {[llength $leaves] / 2}]"
  require {[llength $leaves] > 0} "the tree has no register leaf outside the clock gates"
  return $leaves
}

# the drivers of the register leaves nearest to a place, nearest first
proc nearest_leaves {leaves x y count} {
  set ranked {}
  foreach {driver place} $leaves {
    lassign $place leaf_x leaf_y
    lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $driver]
  }
  lmap item [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $item 1}
}

proc nearest_leaf {leaves x y} {
  lindex [nearest_leaves $leaves $x $y 1] 0
}

# the centre of the vertical strap of a supply net on a layer nearest to a place, clear of the macros and
# the margin around them, where the straps belong to the macros' own grid and reach no cell rail
proc nearest_strap {net_name layer_name x y margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($margin * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set best ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$shape getDX] >= [$shape getDY] || $y < [$shape yMin] || $y > [$shape yMax]} {
        continue
      }
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set near_macro 0
      foreach box $macros {
        if {$centre > [$box xMin] - $reach && $centre < [$box xMax] + $reach
            && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
          set near_macro 1
          break
        }
      }
      if {!$near_macro && ($best eq "" || abs($centre - $x) < abs($best - $x))} {
        set best $centre
      }
    }
  }
  require {$best ne ""} "no $layer_name strap of $net_name runs past the place ($x, $y)"
  return $best
}

# hold uncertainty of every clock, as the loaded constraints give it
# The timer has no getter for a clock's uncertainty, so the constraints are written out and their
# set_clock_uncertainty lines read back. A clock without a hold uncertainty would get no margin, so it
# stops the run.
proc sdc_hold_uncertainty {} {
  set channel [file tempfile path]
  close $channel
  write_sdc -digits 6 $path
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  file delete $path
  set uncertainty {}
  foreach line $lines {
    if {![string match set_clock_uncertainty* $line]} {
      continue
    }
    if {[regexp {^set_clock_uncertainty -setup \S+ \S+$} $line]} {
      continue
    }
    if {![regexp {^set_clock_uncertainty( -hold)? (\S+) (\S+)$} $line -> hold value clock]} {
      error "hold uncertainty: cannot read the constraints' line: $line"
    }
    foreach name [lsort -unique [list {*}[string map {\{ "" \} "" \[ "" \] "" get_clocks ""} $clock]]] {
      dict set uncertainty $name $value
    }
  }
  require {[dict size $uncertainty] > 0} "hold uncertainty: the loaded constraints set none"
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    require {[dict exists $uncertainty $name]} "hold uncertainty: the constraints set none on clock $name"
  }
  return $uncertainty
}

# where a clock feed starts: its driver, or the port that drives it
proc feed_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [box_centre [[$driver getInst] getBBox]]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      return [box_centre [$pin getBBox]]
    }
  }
  error "net [$net getName] has neither driver nor port"
}

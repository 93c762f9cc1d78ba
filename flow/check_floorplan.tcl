source [file join [file dirname [file normalize [info script]]] slice settings.tcl]

set def_file $::env(CHECK_DEF)
set report_file $::env(CHECK_REPORT)
set faults {}
set notes {}

proc fault {message} {
  global faults
  lappend faults $message
  puts "FAULT: $message"
}

proc note {message} {
  global notes
  lappend notes $message
  puts $message
}

read_lef $tech_lef
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# settings that the floorplan rests on
foreach {name wanted} [list max_routing_layer M6 power_pin_layer M6 utilization_target 53.0 scan_chains 8] {
  if {[set $name] ne $wanted} {
    fault "setting $name is [set $name], the floorplan wants $wanted"
  }
}

# utilization: cells, taps and macros over the core
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    fault "[$inst getName] is not placed"
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
note [format "utilization %.1f%% of a %.2f x %.2f um core (target %.1f%%, within %.1f points)" \
  $utilization [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $utilization_target $utilization_tolerance]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fault [format "utilization %.1f%% is off the %.1f%% target" $utilization $utilization_target]
}

# macro pin sides, from the LEF and the orientation
proc pin_side {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distance [dict create W $x E [expr {$width - $x}] S $y N [expr {$height - $y}]]
        dict incr sides [lindex [lsort -stride 2 -index 1 -real $distance] 0]
      }
    }
  }
  if {[dict size $sides] != 1} {
    return ""
  }
  set side [dict keys $sides]
  set turn [dict get {R0 {} MY {W E E W} MX {S N N S} R180 {W E E W S N N S}} [$inst getOrient]]
  if {[dict exists $turn $side]} {
    set side [dict get $turn $side]
  }
  return $side
}

# macros: orientation toward their logic, halos, rows beside them and room for hold buffers
set halo [list $macro_halo_x $macro_halo_y]
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [box_um [$blockage getBBox]]
  }
}
foreach inst $macros {
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set side [pin_side $inst]
  if {$side eq ""} {
    fault "macro $name has signal pins on several sides"
    continue
  }

  # the drivers of its inputs and the loads of its outputs lie nearer to its pin edge than to the opposite edge
  set pin_x [expr {$side eq "W" ? $x0 : $x1}]
  set back_x [expr {$side eq "W" ? $x1 : $x0}]
  set pin_y [expr {$side eq "S" ? $y0 : $y1}]
  set back_y [expr {$side eq "S" ? $y1 : $y0}]
  set facing_x 0.0
  set mirrored_x 0.0
  set facing_y 0.0
  set mirrored_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set input [$iterm isInputSignal]
    foreach other [[$iterm getNet] getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock] || ($input && ![$other isOutputSignal])} {
        continue
      }
      lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
      set cx [expr {($cx0 + $cx1) / 2.0}]
      set cy [expr {($cy0 + $cy1) / 2.0}]
      set facing_x [expr {$facing_x + abs($cx - $pin_x)}]
      set mirrored_x [expr {$mirrored_x + abs($cx - $back_x)}]
      set facing_y [expr {$facing_y + abs($cy - $pin_y)}]
      set mirrored_y [expr {$mirrored_y + abs($cy - $back_y)}]
      incr count
    }
  }
  if {$count == 0} {
    fault "macro $name has no cells on its signal pins"
  } else {
    set facing [expr {$side in {W E} ? $facing_x : $facing_y}]
    set mirrored [expr {$side in {W E} ? $mirrored_x : $mirrored_y}]
    note [format "macro %s: pins %s (%s), %.0f um to its logic, %.0f um if mirrored" $name $side [$inst getOrient] $facing $mirrored]
    if {$facing > $mirrored} {
      fault [format "macro %s faces its pins %s, away from its logic (%.0f um against %.0f mirrored)" $name $side $facing $mirrored]
    }
  }

  # no cell inside the halo
  set hx0 [expr {$x0 - $macro_halo_x}]
  set hx1 [expr {$x1 + $macro_halo_x}]
  set hy0 [expr {$y0 - $macro_halo_y}]
  set hy1 [expr {$y1 + $macro_halo_y}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
    if {$cx0 < $hx1 - 0.0005 && $cx1 > $hx0 + 0.0005 && $cy0 < $hy1 - 0.0005 && $cy1 > $hy0 + 0.0005} {
      fault "cell [$cell getName] lies in the halo of $name"
      break
    }
  }

  # rows beside it: none, or long enough for taps
  set left $core_x0
  set right $core_x1
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$oy0 >= $y1 || $oy1 <= $y0} {
      continue
    }
    if {$ox1 <= $x0 && $ox1 + $macro_halo_x > $left} {
      set left [expr {$ox1 + $macro_halo_x}]
    }
    if {$ox0 >= $x1 && $ox0 - $macro_halo_x < $right} {
      set right [expr {$ox0 - $macro_halo_x}]
    }
  }
  set west_row [expr {$x0 - $macro_halo_x - $left}]
  set east_row [expr {$right - $x1 - $macro_halo_x}]
  foreach {edge row} [list west $west_row east $east_row] {
    if {$row > 0.001 && $row < $thin_row_limit} {
      fault [format "macro %s leaves rows of %.2f um on its %s side, under %.1f" $name $row $edge $thin_row_limit]
    }
  }

  # room for hold buffers in front of the pin edge
  set room [expr {$side eq "W" ? $west_row : ($side eq "E" ? $east_row : $thin_row_limit)}]
  if {$room < $hold_room_width} {
    fault [format "macro %s has %.2f um in front of its pins, under %.2f" $name $room $hold_room_width]
  }
  set reserved 0
  foreach region $soft_blockages {
    lassign $region bx0 by0 bx1 by1
    if {$by0 <= $y0 + 0.001 && $by1 >= $y1 - 0.001 &&
        (($side eq "W" && abs($bx1 - $hx0) < 0.01) || ($side eq "E" && abs($bx0 - $hx1) < 0.01))} {
      set reserved 1
    }
  }
  if {!$reserved} {
    fault "macro $name has no soft blockage along its pin edge"
  }
}

# pins: DRAM port north, spine south in groups, the clock in the middle of the south edge
set edge_of {}
set south_order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fault "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [box_um $box] px0 py0 px1 py1
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $power_pin_layer} {
          fault "supply pin $name has a shape on $layer, not $power_pin_layer"
        }
        continue
      }
      if {[scan [string range $layer 1 end] %d] > [scan [string range $max_routing_layer 1 end] %d]} {
        fault "pin $name is on $layer, above $max_routing_layer"
      }
      set edge [expr {$py0 <= $die_y0 + 0.001 ? "south" : ($py1 >= $die_y1 - 0.001 ? "north" : ($px0 <= $die_x0 + 0.001 ? "west" : ($px1 >= $die_x1 - 0.001 ? "east" : "inside")))}]
      dict set edge_of $name $edge
      if {$edge eq "south"} {
        lappend south_order [list $name [expr {($px0 + $px1) / 2.0}]]
      }
    }
  }
}
set groups [concat [lmap pattern $south_pin_groups {list $pattern south}] [lmap pattern $north_pin_groups {list $pattern north}]]
dict for {name edge} $edge_of {
  set wanted ""
  if {$name in $middle_pins} {
    set wanted south
  }
  foreach group $groups {
    lassign $group pattern side
    if {$wanted eq "" && [string match $pattern $name]} {
      set wanted $side
    }
  }
  if {$wanted eq ""} {
    fault "port $name is in no pin group"
  } elseif {$edge ne $wanted} {
    fault "port $name is on the $edge edge, not the $wanted edge"
  }
}
set middle [expr {($die_x0 + $die_x1) / 2.0}]
foreach name $middle_pins {
  foreach item $south_order {
    lassign $item pin x
    if {$pin eq $name && abs($x - $middle) > 0.05 * ($die_x1 - $die_x0)} {
      fault [format "port %s is at x = %.2f, away from the middle of the south edge" $name $x]
    }
  }
}
set runs {}
set previous ""
foreach item [lsort -real -index 1 $south_order] {
  set pin [lindex $item 0]
  if {$pin in $middle_pins} {
    continue
  }
  set label ""
  foreach pattern $south_pin_groups {
    if {$label eq "" && [string match $pattern $pin]} {
      set label $pattern
    }
  }
  if {$label ne $previous} {
    lappend runs $label
    set previous $label
  }
}
if {$runs ne $south_pin_groups} {
  fault "the south edge holds its groups in the order {$runs}, not {$south_pin_groups}"
}

# supply wiring and signal wiring up to the top layer only
set top_level [scan [string range $max_routing_layer 1 end] %d]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fault "supply net [$net getName] has wires on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fault "net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}

# netlist walks: through buffers and inverters, and through clock gates for clocks
proc single_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# repair may size a data repeater to a clock-style one (CKINVDC)
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# every SI pin and scan_out port that a net reaches, through repeaters
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        lappend pending [[lindex [single_output $inst] 0] getNet]
      }
    }
  }
  return $found
}

# scan: no plain flop is left, and each chain runs from scan_in[k] to scan_out[k] on one clock
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    fault "[$inst getName] ($master) is not a scan flop"
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] ""
  }
}
set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  if {$scan_in eq "NULL"} {
    fault "no port scan_in\[$k\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set end ""
  while {1} {
    set steps [scan_successors $net]
    if {[llength $steps] != 1} {
      fault "chain $k leads to [llength $steps] places after $length flops"
      break
    }
    lassign [lindex $steps 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    set name [$item getName]
    if {![dict exists $scan_flops $name]} {
      fault "chain $k reaches $name, which is no scan flop"
      break
    }
    if {[dict get $scan_flops $name] ne ""} {
      fault "chain $k reaches $name, which chain [dict get $scan_flops $name] holds already"
      break
    }
    dict set scan_flops $name $k
    dict set clocks [clock_root [[$item findITerm CLK] getNet]] 1
    incr length
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      fault "chain $k ends at $name, whose QN is open"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$k\]"} {
    fault "chain $k from scan_in\[$k\] ends at $end"
  }
  if {[dict size $clocks] != 1 || [dict keys $clocks] eq ""} {
    fault "chain $k has the clocks {[dict keys $clocks]}"
  }
  lappend lengths $length
}
set loose [llength [lmap {name chain} $scan_flops {if {$chain eq ""} {set name} else {continue}}]]
if {$loose > 0} {
  fault "$loose scan flops are in no chain"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 + 0.02 * [tcl::mathfunc::max {*}$lengths]} {
  fault "chain lengths {$lengths} are not balanced"
}
note "scan chains: {$lengths}, [dict size $scan_flops] scan flops"

# scan enable: a tree of repeaters from the port to every SE pin, without a net over the fanout limit
set enable [$block findBTerm $scan_enable_port]
set se_pins 0
set inverted_pins 0
set widest 0
if {$enable eq "NULL"} {
  fault "no port $scan_enable_port"
} else {
  set pending [list [list [$enable getNet] 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parity
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr se_pins
        incr inverted_pins $parity
      } elseif {[is_repeater $inst]} {
        set inverts [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
        lappend pending [list [[lindex [single_output $inst] 0] getNet] [expr {$parity ^ $inverts}]]
      } else {
        fault "scan enable reaches [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
}
set se_wanted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SE] ne "NULL"} {
    incr se_wanted
  }
}
if {$se_pins != $se_wanted} {
  fault "scan enable reaches $se_pins of $se_wanted SE pins"
}
if {$inverted_pins > 0} {
  fault "scan enable arrives inverted at $inverted_pins SE pins"
}
if {$widest > $scan_enable_max_fanout} {
  fault "a scan enable net drives $widest pins, over $scan_enable_max_fanout"
}
note "scan enable: $se_pins SE pins, widest net $widest pins"

set channel [open $report_file w]
puts $channel "[file tail $def_file]: [llength $faults] faults"
foreach line [concat $notes $faults] {
  puts $channel $line
}
close $channel
if {[llength $faults] > 0} {
  error "[file tail $def_file] fails [llength $faults] floorplan and scan checks, listed in $report_file"
}
puts "[file tail $def_file] keeps to the floorplan and scan targets"
exit

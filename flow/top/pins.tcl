set dbu [$block getDbUnitsPerMicron]

proc ports_matching {pattern taken} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $taken $name]} {
      continue
    }
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  require {[llength $names] > 0} "no port matches $pattern"
  return [lsort -dictionary $names]
}

proc group_ports {patterns taken_variable} {
  upvar 1 $taken_variable taken
  set names {}
  foreach pattern $patterns {
    foreach name [ports_matching $pattern $taken] {
      lappend names $name
      dict set taken $name 1
    }
  }
  return $names
}

# supply shapes on a layer that reach an x, as {y0 y1} pairs in microns
proc supply_spans {layer_name x} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[microns [$box xMin]] <= $x && [microns [$box xMax]] >= $x} {
          lappend spans [list [microns [$box yMin]] [microns [$box yMax]]]
        }
      }
    }
  }
  return $spans
}

# every other track of each layer along a west or east edge, clear of the supply straps
proc edge_slots {layers x y0 y1} {
  global pin_track_stride strap_clearance dbu
  set slots {}
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set spans [supply_spans $layer_name $x]
    set half_width [expr {[$layer getWidth] / 2.0 / $dbu}]
    set index 0
    foreach track [$grid getGridY] {
      set y [expr {$track / double($dbu)}]
      if {$y < $y0 || $y > $y1 || [incr index] % $pin_track_stride != 0} {
        continue
      }
      set clear 1
      foreach span $spans {
        if {$y + $half_width + $strap_clearance > [lindex $span 0] && $y - $half_width - $strap_clearance < [lindex $span 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend slots [list $y $layer_name]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $slots]
}

# spread the names over the slots in order, from the north end of the edge
proc place_side {names layers x y0 y1} {
  set slots [edge_slots $layers $x $y0 $y1]
  set count [llength $names]
  require {$count <= [llength $slots]} "$count pins need slots on $layers at x = $x, which has [llength $slots]"
  puts "pins: $count on [llength $slots] free tracks of $layers at x = $x"
  set step [expr {double([llength $slots]) / $count}]
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] y layer_name
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set taken {}
set pin_y0 [expr {$spine_y0 + $pin_edge_margin}]
set pin_y1 [expr {$spine_y1 - $pin_edge_margin}]

# host side and clock entry on the west end of the spine
place_side [group_ports $west_pin_groups taken] $west_pin_layers 0.0 $pin_y0 $pin_y1

# APB, test and scan on the east end
place_side [group_ports $east_pin_groups taken] $east_pin_layers $die_width $pin_y0 $pin_y1

# DRAM ports straight across the band of rows from the slice pin that each one feeds
foreach {name column row orientation} $slices {
  set channel [string index $name end]
  set edge_y [expr {$row eq "north" ? $die_height : 0.0}]
  foreach port [group_ports [list dram${channel}_*] taken] {
    set net [[$block findBTerm $port] getNet]
    set pin ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq $name} {
        set pin $iterm
      }
    }
    require {$pin ne ""} "port $port does not reach $name"
    set box [$pin getBBox]
    set layer_name ""
    foreach mpin [[$pin getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer_name [[$shape getTechLayer] getName]
      }
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {$row eq "north" ? [$box yMax] : [$box yMin]}]]
    require {abs($y - $edge_y) <= $dram_edge_gap + 1e-3} "pin [$pin getName] of $name is not on the $row edge"
    place_pin -pin_name $port -layer $layer_name -location [list $x $edge_y] -force_to_die_boundary
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $taken [$bterm getName]]} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

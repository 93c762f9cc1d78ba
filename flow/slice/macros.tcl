set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc macros_of {master_name pattern count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "expected $count instances of $master_name matching $pattern, found [llength $names]: $names"
  }
  return [lsort -dictionary $names]
}

# side of the master's outline that holds its signal pins, as placed in R0
proc pin_side {master} {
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
        set nearest [lindex [lsort -stride 2 -index 1 -real $distance] 0]
        dict incr sides $nearest
      }
    }
  }
  if {[dict size $sides] != 1} {
    error "[$master getName] has signal pins on more than one side: $sides"
  }
  return [dict keys $sides]
}

# orientation that turns the pin side of a master to the given side
proc facing {master side} {
  set table {
    W {W R0 E MY}
    E {E R0 W MY}
    S {S R0 N MX}
    N {N R0 S MX}
  }
  set choices [dict get $table [pin_side $master]]
  if {![dict exists $choices $side]} {
    error "[$master getName] cannot face its pins $side by a mirror"
  }
  return [dict get $choices $side]
}

proc placed_pin_side {inst} {
  set turn [dict get {R0 {} MY {W E E W} MX {S N N S} R180 {W E E W S N N S}} [$inst getOrient]]
  set side [pin_side [$inst getMaster]]
  if {[dict exists $turn $side]} {
    set side [dict get $turn $side]
  }
  return $side
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

# room for hold buffers in front of a pin edge, outside the halo; global placement keeps
# out of a soft blockage, while the repairs and legalization may still use it
proc reserve_pin_room {name} {
  global macro_halo_x hold_room_width
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set side [placed_pin_side $inst]
  if {$side eq "W"} {
    set region [list [expr {$x0 - $macro_halo_x - $hold_room_width}] $y0 [expr {$x0 - $macro_halo_x}] $y1]
  } else {
    set region [list [expr {$x1 + $macro_halo_x}] $y0 [expr {$x1 + $macro_halo_x + $hold_room_width}] $y1]
  }
  create_blockage -region $region -soft
}

set filter_master_db [[ord::get_db] findMaster $filter_master]
set regfile_master_db [[ord::get_db] findMaster $regfile_master]
set filter_width [expr {[$filter_master_db getWidth] / double($dbu)}]
set regfile_width [expr {[$regfile_master_db getWidth] / double($dbu)}]

# filter: flush with the east and spine edges, pins west toward the scoreboard
set filter [macros_of $filter_master * 1]
set filter_x [expr {$core_x1 - $filter_width}]
place_fixed $filter $filter_x $core_y0 [facing $filter_master_db W]
reserve_pin_room $filter

set west_facing [facing $regfile_master_db W]
set east_facing [facing $regfile_master_db E]

# hold buffer: four slices from the west edge, each behind a channel of its own
# for its read register, pins west
set x $core_x0
set y [expr {$core_y0 + [snap $hold_row_y $macro_grid_y]}]
foreach name [macros_of $regfile_master $hold_pattern 4] {
  set x [expr {$x + $regfile_channel}]
  place_fixed $name $x $y $west_facing
  reserve_pin_room $name
  set x [expr {$x + $regfile_width}]
}

# staging buffer: two pairs, each facing a shared channel, the pairs back to back
set row_width [expr {4 * $regfile_width + 2 * $regfile_channel}]
set x [snap [expr {$core_x0 + ($filter_x - $core_x0 - $row_width) / 2.0}] $macro_grid_x]
set y [expr {$core_y0 + [snap $staging_row_y $macro_grid_y]}]
foreach {east west} [macros_of $regfile_master $staging_pattern 4] {
  place_fixed $east $x $y $east_facing
  set x [expr {$x + $regfile_width + $regfile_channel}]
  place_fixed $west $x $y $west_facing
  set x [expr {$x + $regfile_width}]
  reserve_pin_room $east
  reserve_pin_room $west
}

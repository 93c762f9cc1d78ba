set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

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
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# spread the names over every free track of the edge, in order; an empty name keeps its slot free
proc place_edge {names edge layer_name} {
  global pin_edge_margin pin_min_tracks pin_depth die_x1 die_y1 dbu
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks {}
  foreach x [$grid getGridX] {
    set x [expr {$x / double($dbu)}]
    if {$x >= $pin_edge_margin && $x <= $die_x1 - $pin_edge_margin} {
      lappend tracks $x
    }
  }
  set slots [llength $names]
  set stride [expr {[llength $tracks] / $slots}]
  if {$stride < $pin_min_tracks} {
    error "$slots pins need [expr {$slots * $pin_min_tracks}] tracks of $layer_name on the $edge edge, which has [llength $tracks]"
  }
  set first [expr {([llength $tracks] - $stride * ($slots - 1)) / 2}]
  set length [expr {2 * $pin_depth}]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set y [expr {$edge eq "south" ? $pin_depth : $die_y1 - $pin_depth}]
  set index 0
  foreach name $names {
    if {$name ne ""} {
      set x [lindex $tracks [expr {$first + $index * $stride}]]
      place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list $width $length]
    }
    incr index
  }
}

# spine edge, with the clock and reset in its middle between free slots
set taken {}
foreach name $middle_pins {
  dict set taken $name 1
}
set south {}
foreach pattern $south_pin_groups {
  foreach name [ports_matching $pattern $taken] {
    lappend south $name
    dict set taken $name 1
  }
}
set middle [expr {[llength $south] / 2}]
set south [linsert $south $middle "" "" {*}$middle_pins "" ""]
place_edge $south south $pin_layer_north_south

# DRAM edge
set north {}
foreach pattern $north_pin_groups {
  foreach name [ports_matching $pattern $taken] {
    lappend north $name
    dict set taken $name 1
  }
}
place_edge $north north $pin_layer_north_south

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $taken [$bterm getName]]} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

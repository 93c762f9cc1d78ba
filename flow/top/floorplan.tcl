source [file join [file dirname [file normalize [info script]]] load.tcl]

read_physical
read_timing
read_verilog $netlist
link_design $design
read_constraints

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error $message
  }
}

proc on_grid {value grid} {
  return [expr {abs($value - [snap $value $grid]) < 1e-6}]
}

# outline
set block [ord::get_db_block]
set slice_master_db [[ord::get_db] findMaster $slice_master]
require {$slice_master_db ne "NULL"} "no LEF master $slice_master"
set slice_width [microns [$slice_master_db getWidth]]
set slice_height [microns [$slice_master_db getHeight]]
require {[on_grid $slice_width $macro_grid_x]} "slice width $slice_width is off the $macro_grid_x um grid"
require {[on_grid [expr {$dram_edge_gap + $slice_height}] 0.27]} "spine edge is off the row grid"
set die_width [expr {2 * $slice_width + $slice_channel}]
set spine_y0 [expr {$dram_edge_gap + $slice_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set die_height [expr {$spine_y1 + $slice_height + $dram_edge_gap}]
puts "outline: die $die_width x $die_height um, spine $spine_y0 to $spine_y1 um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# slices
set found [instances_of $slice_master]
set expected {}
foreach {name column row orientation} $slices {
  lappend expected $name
}
require {$found eq [lsort -dictionary $expected]} "instances of $slice_master are $found, not $expected"
foreach {name column row orientation} $slices {
  set x [expr {$column eq "west" ? 0.0 : $slice_width + $slice_channel}]
  set y [expr {$row eq "north" ? $spine_y1 : $dram_edge_gap}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  require {abs([microns [$box xMin]] - $x) < 1e-3 && abs([microns [$box yMin]] - $y) < 1e-3} \
    "$name landed at [microns [$box xMin]] [microns [$box yMin]], not $x $y"
}

# memories
proc pin_side {master} {
  set sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    dict set sides [expr {$x < [$master getWidth] / 2.0 ? "W" : "E"}] 1
  }
  require {[dict size $sides] == 1} "[$master getName] has signal pins on more than one side"
  return [dict keys $sides]
}

proc facing {master side} {
  return [expr {[pin_side $master] eq $side ? "R0" : "MY"}]
}

proc place_memory {master_name x y side} {
  global macro_halo hold_room_width
  set names [instances_of $master_name]
  require {[llength $names] == 1} "expected one instance of $master_name, found $names"
  set master [[ord::get_db] findMaster $master_name]
  place_macro -macro_name [lindex $names 0] -location [list $x $y] -orientation [facing $master $side] -exact
  set inst [[ord::get_db_block] findInst [lindex $names 0]]
  $inst setPlacementStatus FIRM
  set x1 [expr {$x + [microns [$master getWidth]]}]
  set y1 [expr {$y + [microns [$master getHeight]]}]
  if {$side eq "W"} {
    set room [list [expr {$x - $macro_halo - $hold_room_width}] $y [expr {$x - $macro_halo}] $y1]
  } else {
    set room [list [expr {$x1 + $macro_halo}] $y [expr {$x1 + $macro_halo + $hold_room_width}] $y1]
  }
  create_blockage -region $room -soft
  return $x1
}

# the table's pins face the ingress at the west edge, the tags' face the commit sequencer to the east
set table_db [[ord::get_db] findMaster $table_master]
set memory_y [snap [expr {($spine_y0 + $spine_y1 - [microns [$table_db getHeight]]) / 2.0}] $macro_grid_y]
set table_x1 [place_memory $table_master $table_x $memory_y W]
set tags_x [snap [expr {$table_x1 + $memory_gap}] $macro_grid_x]
place_memory $tags_master $tags_x $memory_y E

# rows in the spine and in the bands at the DRAM edges
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [microns [$box yMin]]
  set in_spine [expr {$y >= $spine_y0 - 1e-6 && $y < $spine_y1 - 1e-6}]
  set in_band [expr {$y < $dram_edge_gap - 1e-6 || $y >= $die_height - $dram_edge_gap - 1e-6}]
  if {!$in_spine && !$in_band} {
    odb::dbRow_destroy $row
  }
}

# taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $script_dir/pdn.tcl
source $script_dir/pins.tcl

check_setup
report_design_area
save_stage $stage_floorplan
exit

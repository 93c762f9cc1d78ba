source [file join [file dirname [file normalize [info script]]] load.tcl]
source $script_dir/settings_backend.tcl

open_corners $stage_place $repair_corners 0
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

# nets named like an instance
# The scan_en tree's buffers and nets share their names, and a SPEF read back then leaves those nets
# without parasitics, so each such net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    require {[$net rename ${name}_net]} "net $name could not be renamed"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# memory clock pins
# The tree builder puts memories on a tree of their own with the slices, balanced apart from the registers,
# so their clock pins leave the clock net here and join a register leaf next to them after the tree.
set memory_pins {}
foreach master $memory_masters {
  foreach name [instances_of $master] {
    set iterm [[$block findInst $name] findITerm $memory_clock_pin]
    require {[$iterm getNet] ne "NULL"} "$name/$memory_clock_pin is not connected"
    dict set memory_pins $name $iterm
    $iterm disconnect
  }
}
puts "memory clock pins taken off the clock net: [dict size $memory_pins]"

# clock gates
set gates 0
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    replace_cell [$inst getName] $clock_gate_cell
    incr gates
  }
}
puts "clock gates sized to $clock_gate_cell: $gates"

# tree over the registers and the slice clock pins
# The builder counts each slice clock pin with the insertion delay that the slice's view gives.
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_slew_aim -buf_list $clock_buffers \
  -root_buf $clock_root_buffer {*}[clock_tree_options]

# register leaves: nets of tree cells that clock flops, reached from the clock port through
# buffers and an even number of inverters, with no clock gate on the way
proc tree_cell {iterm} {
  global clock_cell_pattern clock_gate_pattern
  set master [[[$iterm getInst] getMaster] getName]
  expr {[regexp $clock_cell_pattern $master] && ![string match $clock_gate_pattern $master]}
}

proc upright_leaf {net} {
  set inverters 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_cell $driver]} {
      return 0
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inverters
    }
    set net [driver_input $driver]
    if {$net eq "NULL"} {
      return 0
    }
  }
  expr {$inverters % 2 == 0}
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![tree_cell $driver]} {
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

# constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_backend_constraints

# A memory clock pin loads a net as much as fifty flops, so each memory gets a buffer of its own near
# the nearest register leaf, fed from that leaf's net, its input or the net above. Of the pairs of feed and
# cell that keep the tree's slew limit at SS, the one whose arrival lies nearest the registers' mean is kept.
estimate_parasitics -placement
set target [mean_clock_arrival clk SS]
dict for {memory iterm} $memory_pins {
  lassign [box_centre [$iterm getBBox]] x y
  set nearest ""
  foreach {driver place} $leaves {
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set feeds [list [$nearest getNet] [driver_input $nearest]]
  set above [[lindex $feeds 1] getFirstOutput]
  if {$above ne "NULL" && [tree_cell $above]} {
    lappend feeds [driver_input $above]
  }

  $iterm connect [lindex $feeds 0]
  set pin [get_pins $memory/$memory_clock_pin]
  set buffer [insert_buffer -buffer_cell [lindex $memory_clock_cells 0] -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name memory_clock -net_name memory_clock]
  set buffer_name [get_full_name $buffer]
  set input [[$block findInst $buffer_name] findITerm A]

  set choice {}
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    foreach cell $memory_clock_cells {
      replace_cell $buffer_name $cell
      estimate_parasitics -placement
      set gap [expr {abs([pin_arrival $pin SS] - $target)}]
      set slew [expr {max([get_property $pin slew_max], [get_property [get_pins $buffer_name/A] slew_max])}]
      if {$slew <= $clock_slew_aim && ($choice eq "" || $gap < [lindex $choice 0])} {
        set choice [list $gap $feed $cell]
      }
    }
  }
  require {[llength $choice] > 0} "no buffer keeps the clock slew at $memory within $clock_slew_aim ps"
  lassign $choice gap feed cell
  $input disconnect
  $input connect $feed
  replace_cell $buffer_name $cell
  puts [format "%s: clock pin behind a %s from %s, %.1f ps from the registers' mean at SS" $memory $cell [$feed getName] $gap]
}
global_connect
detailed_placement
estimate_parasitics -placement

# clock gates with late enables
# A clock gate whose enable misses setup takes its clock one level further down the tree, and the buffer
# that it drives moves above it.
proc lower_clock_gate {inst} {
  set clock [$inst findITerm CLK]
  set output [$inst findITerm GCLK]
  set gated [$output getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![tree_cell [lindex $loads 0]]} {
    return 0
  }
  set buffer [[lindex $loads 0] getInst]
  set trunk [$clock getNet]
  set below [[$buffer findITerm Y] getNet]
  foreach iterm [list $clock $output [$buffer findITerm A] [$buffer findITerm Y]] {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $gated
  $clock connect $gated
  $output connect $below
  return 1
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $clock_gate_pattern $master]} {
    continue
  }
  set enable [get_pins [$inst getName]/ENA]
  set slack [get_property $enable slack_max]
  if {$slack < 0} {
    if {[lower_clock_gate $inst]} {
      estimate_parasitics -placement
      puts [format "%s: enable at %.1f ps, clock taken one level down, now %.1f ps" [$inst getName] $slack \
        [get_property $enable slack_max]]
    }
  }
}
detailed_placement
estimate_parasitics -placement

# slices against the top's registers
balance_slices -placement
detailed_placement
estimate_parasitics -placement

# the tree as built, before repair
set tree_lines [corner_summary tree $repair_corners]
foreach corner $repair_corners {
  lappend tree_lines [format "tree %s mean register clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
lappend tree_lines {*}[slice_clock_lines $repair_corners]
set channel [open $reports/${stage_cts}_tree.rpt w]
puts $channel [join $tree_lines \n]
close $channel
puts [join $tree_lines \n]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${stage_cts}_tree_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${stage_cts}_tree_paths.rpt

# repair on the tree
repair_design
repair_timing -setup -setup_margin $setup_margin_cts
with_hold_cells {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_reports $stage_cts $repair_corners
save_backend_stage $stage_cts
exit

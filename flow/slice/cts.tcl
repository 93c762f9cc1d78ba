source [file join [file dirname [file normalize [info script]]] load.tcl]
source $script_dir/settings_backend.tcl

open_corners $stage_place 0

# input buffers
# inputs that reach logic other than a flop or a buffer get a buffer of their own at the pin, but the clock
# and the scan enable, which is constant in each mode, stay as they are
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in [list $scan_enable_port {*}$clock_ports] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp $port_load_pattern [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer
    incr port_buffers
  }
}
puts "input buffers added: $port_buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# memory clock pins
# the tree builder puts memories on a tree of their own, balanced apart from the registers,
# so their clock pins leave the clock net here and join a register leaf next to them after the tree
set macro_clock_iterms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
      lappend macro_clock_iterms $iterm
      $iterm disconnect
    }
  }
}
puts "memory clock pins taken off the clock net: [llength $macro_clock_iterms]"

# clock gates
set gates 0
foreach inst [$block getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    replace_cell [$inst getName] $clock_gate_cell
    incr gates
  }
}
puts "clock gates sized to $clock_gate_cell: $gates"

# clock tree
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_slew_aim -buf_list $clock_buffers -root_buf $clock_root_buffer

# register leaves: nets of tree cells that clock flops, reached from the clock port through
# buffers and an even number of inverters, with no clock gate on the way
proc leaf_phase {net} {
  global clock_cell_pattern clock_gate_pattern
  set inverters 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set master [[$driver getInst] getMaster]
    if {[string match $clock_gate_pattern [$master getName]] || ![regexp $clock_cell_pattern [$master getName]]} {
      return -1
    }
    if {[string match INV* [$master getName]]} {
      incr inverters
    }
    set net [driver_input $driver]
    if {$net eq "NULL"} {
      return -1
    }
  }
  return [expr {$inverters % 2}]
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

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp $clock_cell_pattern [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set clocks_flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
      set clocks_flops 1
      break
    }
  }
  if {$clocks_flops && [leaf_phase $net] == 0} {
    lappend leaves $driver [box_centre [[$driver getInst] getBBox]]
  }
}
puts "register leaves free of clock gates: [expr {[llength $leaves] / 2}]"
require {[llength $leaves] > 0} "the tree has no register leaf outside the clock gates"

# constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_modes

# memories back on the tree
# a memory clock pin loads a net as much as fifty flops, so each memory gets a buffer of its own near the
# nearest register leaf, fed from that leaf's net, its input or the net above; of the pairs of feed and cell
# that keep the tree's slew limit at SS, the one whose arrival lies nearest the registers' mean is kept
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2}
}

set memory_pins {}
foreach iterm $macro_clock_iterms {
  dict lappend memory_pins [[$iterm getInst] getName] $iterm
}
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set target [mean_clock_arrival clk SS]
dict for {memory iterms} $memory_pins {
  lassign [box_centre [[lindex $iterms 0] getBBox]] x y
  set best ""
  set best_distance 0
  foreach {driver place} $leaves {
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feeds [list [$best getNet] [driver_input $best]]
  set above [[lindex $feeds 1] getFirstOutput]
  if {$above ne "NULL" && [regexp $clock_cell_pattern [[[$above getInst] getMaster] getName]]} {
    lappend feeds [driver_input $above]
  }

  set pins {}
  foreach iterm $iterms {
    $iterm connect [lindex $feeds 0]
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set buffer [insert_buffer -buffer_cell [lindex $memory_clock_cells 0] -load_pins $pins \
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
      set gap [expr {abs([pin_arrival [lindex $pins 0] SS] - $target)}]
      set slew [expr {max([get_property [lindex $pins 0] slew_max], [get_property [get_pins $buffer_name/A] slew_max])}]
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
  puts "$memory: [llength $iterms] clock pins behind a $cell from [$feed getName], [format %.1f $gap] ps from the registers' mean at SS"
}

source $script_dir/scan_order.tcl
order_scan_chains

global_connect
detailed_placement
estimate_parasitics -placement
corner_summary tree [repair_scenes]
file mkdir $build_dir/reports
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/reports/${stage_cts}_tree_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/reports/${stage_cts}_tree_paths.rpt

# repair on the tree
repair_design
repair_scan_enable
repair_timing -setup -setup_margin $setup_margin_cts
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_reports $stage_cts [repair_scenes]
save_backend_stage $stage_cts
exit

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $::env(PNR_HOOKS)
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

# output buffers
# outputs driven by logic other than a flop or a buffer, such as the DRAM request queue's read mux,
# get a buffer of their own as well
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp $port_load_pattern [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer
  incr port_buffers
}
puts "output buffers added: $port_buffers"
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
size_clock_gates $clock_gate_pattern $clock_gate_cell

# clock tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[clock_tree_options $clock_max_skew $clock_slew_aim]

set leaves [register_leaves]

# constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_modes

# a memory's clock arrival against the registers' mean at SS, and the worst slew at its first pin and the
# buffer pins named
proc memory_clock_trial {pins target slew_pins} {
  estimate_parasitics -placement
  set slew [get_property [lindex $pins 0] slew_max]
  foreach name $slew_pins {
    set slew [expr {max($slew, [get_property [get_pins $name] slew_max])}]
  }
  list [expr {[pin_arrival [lindex $pins 0] SS] - $target}] $slew
}

# memories back on the tree
# a memory clock pin loads a net as much as fifty flops, so each memory gets a buffer of its own, fed from
# the net of one of the register leaves nearest to it, that leaf's input or the net above; of the pairs of
# feed and cell that keep the tree's slew limit at SS, the one whose arrival lies nearest the registers'
# mean is kept
set memory_pins {}
foreach iterm $macro_clock_iterms {
  dict lappend memory_pins [[$iterm getInst] getName] $iterm
}
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set target [mean_clock_arrival clk SS]
dict for {memory iterms} $memory_pins {
  lassign [box_centre [[lindex $iterms 0] getBBox]] x y
  set near [nearest_leaves $leaves $x $y $memory_leaf_choices]
  set feeds {}
  foreach leaf $near {
    lappend feeds [$leaf getNet] [driver_input $leaf]
    set above [[driver_input $leaf] getFirstOutput]
    if {$above ne "NULL" && [regexp $clock_cell_pattern [[[$above getInst] getMaster] getName]]} {
      lappend feeds [driver_input $above]
    }
  }
  set feeds [concat [list [[lindex $near 0] getNet]] [lsort -unique [lrange $feeds 1 end]]]

  set pins {}
  foreach iterm $iterms {
    $iterm connect [lindex $feeds 0]
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set buffer [insert_buffer -buffer_cell [lindex $memory_clock_cells 0] -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name memory_clock -net_name memory_clock]
  set buffer_name [get_full_name $buffer]
  set input [[$block findInst $buffer_name] findITerm A]

  set inst [$block findInst $buffer_name]
  set choice {}
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    foreach cell $memory_clock_cells {
      replace_cell $buffer_name $cell
      lassign [memory_clock_trial $pins $target [list $buffer_name/A $buffer_name/Y]] gap slew
      if {$slew <= $clock_slew_aim && ($choice eq "" || abs($gap) < abs([lindex $choice 0]))} {
        set choice [list $gap $feed $cell]
      }
    }
  }
  require {[llength $choice] > 0} "no buffer keeps the clock slew at $memory within $clock_slew_aim ps"
  lassign $choice gap feed cell
  $input disconnect
  $input connect $feed
  replace_cell $buffer_name $cell

  # A memory that is still early on its best feed, because only strong cells drive its two clock pins
  # within the slew aim, gets a small buffer ahead of its own, whose delay fills the step.
  if {$gap < -$memory_clock_step} {
    set delay [insert_buffer -buffer_cell [lindex $memory_delay_cells 0] -load_pins [get_pins $buffer_name/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name memory_clock -net_name memory_clock]
    set delay_name [get_full_name $delay]
    set delay_choice [list $gap ""]
    foreach delay_cell $memory_delay_cells {
      replace_cell $delay_name $delay_cell
      lassign [memory_clock_trial $pins $target [list $buffer_name/A $delay_name/A]] delay_gap slew
      if {$slew <= $clock_slew_aim && abs($delay_gap) < abs([lindex $delay_choice 0])} {
        set delay_choice [list $delay_gap $delay_cell]
      }
    }
    lassign $delay_choice delay_gap delay_cell
    if {$delay_cell eq ""} {
      set delay_inst [$block findInst $delay_name]
      set delay_net [[$delay_inst findITerm Y] getNet]
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay_inst
      odb::dbNet_destroy $delay_net
    } else {
      replace_cell $delay_name $delay_cell
      puts [format "%s: a %s ahead of its clock buffer moves it from %+.1f to %+.1f ps" $memory $delay_cell $gap $delay_gap]
      set gap $delay_gap
    }
    estimate_parasitics -placement
  }

  # A memory clock buffer switches the memory's clock pins every cycle. Left at the row's end beside the
  # macro, its current runs along the rail to the strap and made the worst static drop of the slice, so it
  # moves to the nearest M5 strap of the cell grid.
  lassign [box_centre [$inst getBBox]] buffer_x buffer_y
  set strap_x [nearest_strap $power_net $strap_layer $buffer_x $buffer_y [expr {$macro_halo_x + 1.0}]]
  $inst setLocation [expr {$strap_x - [[$inst getMaster] getWidth] / 2}] [[$inst getBBox] yMin]
  puts "$memory: [llength $iterms] clock pins behind a $cell from [$feed getName], [format %+.1f $gap] ps from the registers' mean at SS"
}

source [file join $script_dir .. scan_order.tcl]
order_scan_chains [lsearch -all [lrepeat $scan_chains 0] 0] $scan_band_height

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

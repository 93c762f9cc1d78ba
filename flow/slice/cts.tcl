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
# outputs driven by logic, such as the DRAM request queue's read mux, get a buffer of their own as well
# The scan flops have an inverted output only, so a registered output leaves through an inverter straight
# behind its flop. That inverter drives the port load within the limits and serves as the port's buffer,
# so such an output gets no second one.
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
  set input [driver_input $driver]
  if {[regexp {^INV} [[[$driver getInst] getMaster] getName]] && $input ne "NULL"} {
    set source [$input getFirstOutput]
    if {$source ne "NULL" && [regexp $port_load_pattern [[[$source getInst] getMaster] getName]]} {
      continue
    }
  }
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer
  incr port_buffers
}
puts "output buffers added: $port_buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# memory clock gates
# Each memory clock pin sits behind a gate of its own beside the macro. The tree builder would balance the
# gate's clock pin as a leaf and leave the memory late by the gate's delay, so the gates leave the clock net
# here and are fed from the tree near their memory afterwards.
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    require {$driver ne "NULL" && [string match $clock_gate_pattern [[[$driver getInst] getMaster] getName]]} \
      "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    set gate [$driver getInst]
    require {![dict exists $memory_gates [$gate getName]]} "[$gate getName] drives more than one memory clock pin"
    require {[llength [[$iterm getNet] getITerms]] == 2} "[$inst getName]/[[$iterm getMTerm] getName] shares its gated net"
    dict set memory_gates [$gate getName] $iterm
    [$gate findITerm CLK] disconnect
  }
}
puts "memory clock gates taken off the clock net: [dict size $memory_gates]"

# clock gates
size_clock_gates $clock_gate_pattern $clock_gate_cell

# clock tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[clock_tree_options $clock_max_skew $clock_slew_aim]

set leaves [register_leaves]

# constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_modes

# a memory's clock arrival against the registers' mean at SS, and the worst slew at its pin and the pins named
proc memory_clock_trial {pin target slew_pins} {
  estimate_parasitics -placement
  set slew [get_property $pin slew_max]
  foreach name $slew_pins {
    set slew [expr {max($slew, [get_property [get_pins $name] slew_max])}]
  }
  list [expr {[pin_arrival $pin SS] - $target}] $slew
}

# memory gates back on the tree
# A memory clock pin loads a net as much as fifty flops, and its gate drives it alone. The gate is fed from
# the net of one of the register leaves nearest to the memory, that leaf's input or the net above, and of the
# pairs of feed and gate cell that keep the tree's slew limit at SS, the one whose memory arrival lies
# nearest the registers' mean is kept.
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set target [mean_clock_arrival clk SS]
dict for {gate_name iterm} $memory_gates {
  set memory "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $memory]
  lassign [box_centre [$iterm getBBox]] x y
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

  set inst [$block findInst $gate_name]
  set input [$inst findITerm CLK]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  set choice {}
  foreach feed $feeds {
    $input connect $feed
    foreach cell $memory_gate_cells {
      replace_cell $gate_name $cell
      lassign [memory_clock_trial $pin $target [list $gate_name/CLK $gate_name/GCLK]] gap slew
      if {$slew <= $clock_slew_aim && ($choice eq "" || abs($gap) < abs([lindex $choice 0]))} {
        set choice [list $gap $feed $cell ""]
      }
    }
    $input disconnect
  }

  # A gate that lands off the mean on every feed, or whose clock pin would load an upper net beyond the slew
  # aim, gets a small buffer ahead of it, which takes the gate's clock pin off the feed and whose delay fills
  # the step.
  if {$choice eq "" || abs([lindex $choice 0]) > $memory_clock_step} {
    $input connect $feed
    set delay [insert_buffer -buffer_cell [lindex $memory_delay_cells 0] -load_pins [get_pins $gate_name/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name memory_clock -net_name memory_clock]
    set delay_name [get_full_name $delay]
    set delay_inst [$block findInst $delay_name]
    set delay_input [$delay_inst findITerm A]
    $delay_input disconnect
    foreach feed $feeds {
      $delay_input connect $feed
      foreach delay_cell $memory_delay_cells {
        replace_cell $delay_name $delay_cell
        foreach cell $memory_gate_cells_behind_delay {
          replace_cell $gate_name $cell
          lassign [memory_clock_trial $pin $target [list $delay_name/A $delay_name/Y $gate_name/CLK $gate_name/GCLK]] \
            gap slew
          if {$slew <= $clock_slew_aim && ($choice eq "" || abs($gap) < abs([lindex $choice 0]))} {
            set choice [list $gap $feed $cell $delay_cell]
          }
        }
      }
      $delay_input disconnect
    }
    if {$choice ne "" && [lindex $choice 3] eq ""} {
      set delay_net [[$delay_inst findITerm Y] getNet]
      $input disconnect
      odb::dbInst_destroy $delay_inst
      odb::dbNet_destroy $delay_net
    }
  }
  require {[llength $choice] > 0} "no gate keeps the clock slew at $memory within $clock_slew_aim ps"
  lassign $choice gap feed cell delay_cell
  replace_cell $gate_name $cell
  if {$delay_cell eq ""} {
    $input connect $feed
    puts "$memory: behind a $cell from [$feed getName], [format %+.1f $gap] ps from the registers' mean at SS"
  } else {
    $delay_input connect $feed
    replace_cell $delay_name $delay_cell
    puts "$memory: behind a $cell and a $delay_cell from [$feed getName], [format %+.1f $gap] ps from the registers' mean at SS"
  }
  estimate_parasitics -placement

  # A gate that switches a memory's clock pin and is left at the row's end beside the macro sends its
  # current along the rail to the strap, which made the worst static drop of the slice, so it moves to the
  # nearest M5 strap of the cell grid.
  lassign [box_centre [$inst getBBox]] gate_x gate_y
  set strap_x [nearest_strap $power_net $strap_layer $gate_x $gate_y [expr {$macro_halo_x + 1.0}]]
  $inst setLocation [expr {$strap_x - [[$inst getMaster] getWidth] / 2}] [[$inst getBBox] yMin]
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

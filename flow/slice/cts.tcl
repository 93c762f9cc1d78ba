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
# A memory clock pin loads a net as much as fifty flops, and only the large gates drive it alone within the
# slew aim. Their clock pin loads a net as much as ten flops, so each gate takes its clock through a small
# buffer of its own, which keeps that load off the tree's upper nets. The buffer is fed from the net of one
# of the register leaves nearest to the memory or from one of the nets above it, and of the feeds,
# buffers and gates that keep the tree's slew limit at SS, the one whose memory arrival lies nearest the
# registers' mean is kept.
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set target [mean_clock_arrival clk SS]
dict for {gate_name iterm} $memory_gates {
  set memory "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $memory]
  lassign [box_centre [$iterm getBBox]] x y
  set near [nearest_leaves $leaves $x $y $memory_leaf_choices]
  set feeds {}
  set low_feeds {}
  foreach leaf $near {
    lappend feeds [$leaf getNet]
    lappend low_feeds [$leaf getNet] [driver_input $leaf]
    set net [driver_input $leaf]
    for {set level 0} {$level < $memory_feed_levels && $net ne "NULL"} {incr level} {
      lappend feeds $net
      set above [$net getFirstOutput]
      if {$above eq "NULL" || ![regexp $clock_cell_pattern [[[$above getInst] getMaster] getName]]} {
        break
      }
      set net [driver_input $above]
    }
  }
  set feeds [concat [list [[lindex $near 0] getNet]] [lsort -unique [lrange $feeds 1 end]]]

  # A gate that switches a memory's clock pin and is left at the row's end beside the macro sends its
  # current along the rail to the strap, which made the worst static drop of the slice, so it stands at the
  # nearest M5 strap of the cell grid, with its buffer beside it.
  set inst [$block findInst $gate_name]
  set strap_x [nearest_strap $power_net $strap_layer $x $y [expr {$macro_halo_x + 1.0}]]
  $inst setLocation [expr {$strap_x - [[$inst getMaster] getWidth] / 2}] $y
  [$inst findITerm CLK] connect [lindex $feeds 0]
  set buffer [insert_buffer -buffer_cell [lindex $memory_feed_cells 0] -load_pins [get_pins $gate_name/CLK] \
    -location [list [expr {double($strap_x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name memory_clock -net_name memory_clock]
  set buffer_name [get_full_name $buffer]
  set input [[$block findInst $buffer_name] findITerm A]
  # Each feed is first tried with the fastest pair, and only a feed that leaves the memory early or on time
  # with it, by no more than the slowest pair can make up, is tried with every pair.
  set choice {}
  set slew_pins [list $buffer_name/A $buffer_name/Y $gate_name/CLK $gate_name/GCLK]
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    replace_cell $buffer_name [lindex $memory_feed_cells 0]
    replace_cell $gate_name [lindex $memory_gate_cells 0]
    lassign [memory_clock_trial $pin $target $slew_pins] fastest slew
    if {$fastest > $memory_clock_step || $fastest < -$memory_feed_range} {
      continue
    }
    foreach buffer_cell $memory_feed_cells {
      replace_cell $buffer_name $buffer_cell
      foreach cell $memory_gate_cells {
        replace_cell $gate_name $cell
        lassign [memory_clock_trial $pin $target $slew_pins] gap slew
        if {$slew <= $clock_slew_aim && ($choice eq "" || abs($gap) < abs([lindex $choice 0]))} {
          set choice [list $gap $feed $buffer_cell $cell]
        }
      }
    }
  }

  # A memory that stays off the mean by more than a step may take its gate straight on a leaf's net or input
  # instead, where the gate's clock pin weighs on a few leaves only.
  set gate_input [$inst findITerm CLK]
  set buffered_net [$gate_input getNet]
  if {$choice eq "" || abs([lindex $choice 0]) > $memory_clock_step} {
    $input disconnect
    $gate_input disconnect
    foreach feed [lsort -unique $low_feeds] {
      $gate_input connect $feed
      foreach cell $memory_gate_cells {
        replace_cell $gate_name $cell
        lassign [memory_clock_trial $pin $target [list $gate_name/CLK $gate_name/GCLK]] gap slew
        if {$slew <= $clock_slew_aim && ($choice eq "" || abs($gap) < abs([lindex $choice 0]))} {
          set choice [list $gap $feed "" $cell]
        }
      }
      $gate_input disconnect
    }
    $gate_input connect $buffered_net
  }
  require {[llength $choice] > 0} "no gate keeps the clock slew at $memory within $clock_slew_aim ps"
  lassign $choice gap feed buffer_cell cell
  $input disconnect
  replace_cell $gate_name $cell
  if {$buffer_cell eq ""} {
    $gate_input disconnect
    odb::dbInst_destroy [$block findInst $buffer_name]
    odb::dbNet_destroy $buffered_net
    $gate_input connect $feed
    puts "$memory: behind a $cell from [$feed getName], [format %+.1f $gap] ps from the registers' mean at SS"
  } else {
    $input connect $feed
    replace_cell $buffer_name $buffer_cell
    puts "$memory: behind a $cell and a $buffer_cell from [$feed getName], [format %+.1f $gap] ps from the registers' mean at SS"
  }
  estimate_parasitics -placement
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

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
# Each memory clock pin sits behind a gate of its own, which stays on the clock net, so that the tree builder
# balances the memory behind its gate with the registers. Only the large gates drive a memory clock pin
# within the slew aim. A gate that switches a memory's clock pin and is left at the row's end beside the
# macro sends its current along the rail to the strap, which made the worst static drop of the slice, so it
# stands at the nearest M5 strap of the cell grid.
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
  }
}
puts "memory clock gates: [dict size $memory_gates]"

# clock gates
size_clock_gates $clock_gate_pattern $clock_gate_cell
dict for {gate_name iterm} $memory_gates {
  replace_cell $gate_name $memory_gate_cell
  lassign [box_centre [$iterm getBBox]] x y
  set inst [$block findInst $gate_name]
  set strap_x [nearest_strap $power_net $strap_layer $x $y [expr {$macro_halo_x + 1.0}]]
  $inst setLocation [expr {$strap_x - [[$inst getMaster] getWidth] / 2}] $y
}
detailed_placement

# clock tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[clock_tree_options $clock_max_skew $clock_slew_aim]

# constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_modes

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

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

# memory clock gates
# Each memory's clock pin sits behind a gate of its own beside the macro. The tree builder would balance the
# gate's clock pin as a leaf and leave the memory late by the gate's delay, so the gates leave the clock net
# here and are fed from the tree near their memory afterwards.
set memory_gates {}
foreach master $memory_masters {
  foreach name [instances_of $master] {
    set iterm [[$block findInst $name] findITerm $memory_clock_pin]
    require {[$iterm getNet] ne "NULL"} "$name/$memory_clock_pin is not connected"
    set driver [[$iterm getNet] getFirstOutput]
    require {$driver ne "NULL" && [string match $clock_gate_pattern [[[$driver getInst] getMaster] getName]]} \
      "$name/$memory_clock_pin is not driven by a clock gate"
    require {[llength [[$iterm getNet] getITerms]] == 2} "$name/$memory_clock_pin shares its gated net"
    dict set memory_gates $name [$driver getInst]
    [[$driver getInst] findITerm CLK] disconnect
  }
}
puts "memory clock gates taken off the clock net: [dict size $memory_gates]"

# clock gates
size_clock_gates $clock_gate_pattern $clock_gate_cell

# tree over the registers and the slice clock pins
# The builder counts each slice clock pin with the insertion delay that the slice's view gives.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[clock_tree_options $clock_max_skew $clock_slew_aim]

set leaves [register_leaves]

# constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_backend_constraints

# A memory clock pin loads a net as much as fifty flops, and its gate drives it alone. The gate's buffer is
# first hung on the register leaf nearest to the memory and then moved to the feed and cell that put the
# memory's clock nearest the registers' mean arrival, among the nets of the nearest leaves and those above
# and below them.
dict for {memory gate} $memory_gates {
  lassign [box_centre [[[$block findInst $memory] findITerm $memory_clock_pin] getBBox]] x y
  set near [nearest_leaves $leaves $x $y $memory_leaf_choices]
  replace_cell [$gate getName] $memory_gate_cell
  # The gate drives the memory's pin alone, and placement may leave it tens of microns away
  # (33 um for the table in one build, which put 68 ps of slew on the pin), so it goes to the pin.
  $gate setLocation $x $y
  [$gate findITerm CLK] connect [[lindex $near 0] getNet]
  insert_buffer -buffer_cell [lindex $memory_feed_cells 0] -load_pins [get_pins [$gate getName]/CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name memory_clock -net_name memory_clock
  set more_feeds {}
  foreach driver $near {
    lappend more_feeds [$driver getNet]
    if {[driver_input $driver] ne "NULL"} {
      lappend more_feeds [driver_input $driver]
    }
  }
  feed_clock_pin $memory $memory_clock_pin memory_clock $memory_feed_cells no_insertion -placement $more_feeds
}

source [file join $script_dir .. scan_order.tcl]
order_scan_chains [concat {*}[dict values $scan_chains]] $scan_band_height $sync_first_stages
global_connect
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
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_reports $stage_cts $repair_corners
save_backend_stage $stage_cts
write_shift_guard $build_dir/$stage_cts.guard
exit

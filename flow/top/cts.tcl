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
size_clock_gates $clock_gate_pattern $clock_gate_cell

# tree over the registers and the slice clock pins
# The builder counts each slice clock pin with the insertion delay that the slice's view gives.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[clock_tree_options $clock_max_skew $clock_slew_aim]

set leaves [register_leaves]

# constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_backend_constraints

# A memory clock pin loads a net as much as fifty flops, so each memory gets a buffer of its own, first hung
# on the register leaf nearest to it and then moved to the feed and cell that put the memory's clock nearest
# the registers' mean arrival, among the nets of the nearest leaves and those above and below them.
dict for {memory iterm} $memory_pins {
  lassign [box_centre [$iterm getBBox]] x y
  set near [nearest_leaves $leaves $x $y $memory_leaf_choices]
  $iterm connect [[lindex $near 0] getNet]
  set more_feeds {}
  foreach driver $near {
    lappend more_feeds [$driver getNet]
    if {[driver_input $driver] ne "NULL"} {
      lappend more_feeds [driver_input $driver]
    }
  }
  feed_clock_pin $memory $memory_clock_pin memory_clock $memory_clock_cells no_insertion -placement $more_feeds
}

source [file join $script_dir .. scan_order.tcl]
order_scan_chains [concat {*}[dict values $scan_chains]] $scan_band_height $sync_first_stages
global_connect
detailed_placement
estimate_parasitics -placement

# clock gates with late enables
proc tree_cell {iterm} {
  global clock_cell_pattern clock_gate_pattern
  set master [[[$iterm getInst] getMaster] getName]
  expr {[regexp $clock_cell_pattern $master] && ![string match $clock_gate_pattern $master]}
}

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

# worst slew at the loads of a net
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# A lowered gate drives what the buffer above it drove, so it takes the smallest of the stronger
# gate cells that keeps that net within the slew aim.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $clock_gate_pattern $master]} {
    continue
  }
  set enable [get_pins [$inst getName]/ENA]
  set slack [get_property $enable slack_max]
  if {$slack < 0} {
    if {[lower_clock_gate $inst]} {
      foreach cell $lowered_gate_cells {
        replace_cell [$inst getName] $cell
        estimate_parasitics -placement
        set slew [load_slew [[$inst findITerm GCLK] getNet]]
        if {$slew <= $clock_slew_aim} {
          break
        }
      }
      puts [format "%s: enable at %.1f ps, clock taken one level down, now %.1f ps, a %s with %.1f ps at its loads" \
        [$inst getName] $slack [get_property $enable slack_max] $cell $slew]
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
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_reports $stage_cts $repair_corners
save_backend_stage $stage_cts
write_shift_guard $build_dir/$stage_cts.guard
exit

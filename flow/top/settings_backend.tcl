source [file join $script_dir .. backend_common.tcl]

# stages
set stage_cts 7_cts
set stage_shift 7_shift
set stage_groute 8_groute
set stage_route 9_route
set stage_shift_routed 9_shift
set stage_final final

# corners: setup is repaired at SS, hold at both
set repair_corners {SS FF}
# every stage works in the functional mode but one, which mends hold in the shift mode
set backend_mode func

# clock tree
set clock_max_skew 25
# the constraints limit clock-path slew to 60 ps, and the tree and the cells hung on it after it is
# built aim at 50, since routed wires come out slower than estimated
set clock_slew_aim 50
# SLVT buffers, as in the slice, keep the top's tree near the slices' own insertion
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
# cells for the buffer at each slice clock pin, whose sizes and thresholds give steps of a few ps,
# and how far down the tree the feed of a slice or memory may move
set clock_feed_levels_below 3
# With the platform's wire values, detailed routing and extraction moved the slices' registers 2 to 14 ps
# later against the top's than the global routes had put them, and the feeds aimed 7 ps early. With the
# fitted values the slices landed 2 to 12 ps early at that aim (run top-16), so the feeds aim at the mean.
set slice_clock_aim 0
set slice_clock_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
  BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_cell_pattern {^(BUF|INV|HB)}
set clock_gate_pattern {ICG*}
# the RTL's x1 clock gates are sized up before the tree
set clock_gate_cell ICGx4_ASAP7_75t_SL
set memory_clock_pin clk
set memory_leaf_choices 6
# A memory's clock gate is one that drives the memory's pin within the slew aim, and it takes its clock
# through a small buffer, which keeps the gate's large clock pin off the tree's upper nets. The table's
# memory stands some 36 um west of the nearest leaf, so that buffer's feed carries the wire, and its LVT and
# RVT cells and delay cells fill the steps between feeds.
set memory_gate_cell ICGx8DC_ASAP7_75t_SL
set memory_feed_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_SL
  BUFx4f_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}

# repair
# Setup is repaired to 40 ps on the routes, and hold repair keeps that much. Flat timing counts the host
# response outputs' budget from the mean of every register, where the top alone counts it from its own,
# and it read them 12 ps worse than the top did, so at 25 ps they left +15.2 ps flat. The host inputs' paths
# carry hold cells, and with less in hand they left 5 ps of setup at sign-off.
set setup_margin_cts 15
set setup_margin_route 40
# Hold is repaired to the margin that the plan derives (Hold margin) in shift on the tree, where the
# functional paths that are near their setup limit are held, then in the functional mode on the global
# routes, and the routed stages mend what falls below the same margin in each mode.
set hold_margin 7
# The router pads every end that meets a positive hold margin narrowly, against coupling and variation
# that sign-off does not count, which took thousands of cells. The margin is therefore set as extra
# hold uncertainty while hold is repaired, and the repair itself aims just under 0, which ends the
# padding. The clocks and their hold uncertainty are read from the constraints as loaded.
set hold_repair_margin -0.01
# Shift runs at 100 MHz, where every functional path has setup to spare, so a repair in that mode
# leaves alone the cells and nets of functional paths with less than this much setup at SS.
set shift_guard_slack 60
set hold_buffer_percent 40
# The platform bars the HB delay cells with the other small cells to ease congestion, which the spine
# does not need. Hold repair alone may use them, since one does the work of about three buffers.
set hold_cells {HB*xp67_ASAP7_75t_*}

# global route
# detailed routing waits while setup misses by more than 5% of the period or hold by more than the hold uncertainty
set groute_iterations 100
set groute_setup_floor -50
set groute_hold_floor -8

# detailed route
set droute_iterations 64
set routed_timing_rounds 3

# finish
# decap cells carry M1 shapes that can break spacing to routed wires, so the rows get plain fillers only
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set antenna_margin 10
source [file join $script_dir .. rc_extraction.tcl]

# stream
set gds_technology $platform_dir/KLayout/asap7.lyt
set gds_cells [concat [lmap flavour $flavours {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $flavour}] \
  [list $::env(TOP_SLICE_GDS)]]
# the memories have no layout in the platform and stay empty cells
set gds_empty {^fake}

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error $message
  }
}

# libraries of one corner, the slice's own view of that corner among them
proc corner_liberty {corner} {
  global platform_dir flavours memory_masters slice_lib
  set folder $platform_dir/lib/NLDM
  set files {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    lappend files $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master $memory_masters {
    lappend files $folder/$master.lib
  }
  set view [regsub {_SS\.lib$} $slice_lib _${corner}.lib]
  if {![file exists $view]} {
    error "no $corner view of the slice at $view"
  }
  lappend files $view
  return $files
}

# The flow's extra derate on scan flops and clock gates covered the swap and the tree, so it ends here.
proc read_backend_constraints {} {
  global sdc_file platform_dir dont_use power_layer_resistance backend_mode scan_enable_port script_dir
  set ::env(SIGNOFF_MODE) $backend_mode
  read_sdc $sdc_file
  source [file join $script_dir .. rc_layers.tcl]
  foreach {layer resistance} $power_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_dont_use $dont_use

  # Held by case analysis, the scan enable's tree has no slew that repair could see, so the flow
  # frees it and cuts its paths instead. The flops' scan paths are then timed in both modes.
  unset_case_analysis [get_ports $scan_enable_port]
  set_false_path -from [get_ports $scan_enable_port]
}

proc open_corners {stage corners {tree_built 1}} {
  global build_dir
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $build_dir/$stage.odb
  prepare_extraction

  # port budgets count from the tree's mean arrival once it stands
  set ::clock_tree_built $tree_built
  read_backend_constraints
  set_layers
}

# repair on extracted wires, each round routed again, then the stage saved and reported
proc repair_routed_stage {stage {after_repair {}}} {
  global build_dir extraction_rules routed_timing_rounds setup_margin_route hold_buffer_percent repair_corners \
    hold_repair_margin
  set reports $build_dir/reports
  set extraction [list -ext_model_file $extraction_rules]
  with_hold_margin {
    with_hold_cells {
      repair_on_routes -rounds $routed_timing_rounds -setup_margin $setup_margin_route -hold_margin $hold_repair_margin \
        -extract_args $extraction -hold_args "-max_buffer_percent $hold_buffer_percent"
    }
  }
  uplevel #0 $after_repair
  check_routes $reports/${stage}_drc.rpt
  puts "router violations after repair: [router_violations $reports/${stage}_drc.rpt]"

  # the database is written before extraction, which drops the router's patches
  save_backend_stage $stage
  extract_for_timing {*}$extraction
  stage_reports $stage $repair_corners
}

# clock feeds of the memories and slices
# Each memory and slice clock pin has a buffer of its own. Its feed, the net that it hangs on or any net above it
# up to the clock port, or one of the tree buffers' nets below it nearest to the block, and its cell are chosen
# so that the block's registers, at the pin's arrival plus the insertion inside the block, land nearest the top
# registers' mean arrival at SS. The buffer stands beside the feed's driver, so that the feed carries no long wire
# to the block, which would slow the whole tree below it, or beside the pin, whichever serves better. The mean
# moves with the load on the feed, so it is taken again for each place.
proc no_insertion {slew} {
  return 0.0
}

proc slice_insertion_at_ss {slew} {
  global slice_clock_aim
  expr {[slice_insertion SS $slew] - $slice_clock_aim}
}

proc feed_clock_pin {name pin_name prefix cells insertion estimate {more_feeds {}}} {
  global clock_slew_aim clock_feed_levels_below clock_gate_pattern
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [get_pins $name/$pin_name]
  set iterm [[$block findInst $name] findITerm $pin_name]
  set driver [[$iterm getNet] getFirstOutput]
  # behind a clock gate, the buffer that feeds the gate is the one to place
  if {$driver ne "NULL" && [string match $clock_gate_pattern [[[$driver getInst] getMaster] getName]]} {
    set driver [[[$driver getInst] findITerm CLK] getNet]
    set driver [expr {$driver eq "NULL" ? "NULL" : [$driver getFirstOutput]}]
  }
  if {$driver ne "NULL" && [string match $prefix* [[$driver getInst] getName]]} {
    set inst [$driver getInst]
  } else {
    lassign [box_centre [$iterm getBBox]] x y
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $prefix -net_name $prefix]
    set inst [$block findInst [get_full_name $buffer]]
  }
  set input [$inst findITerm A]

  # feeds through buffers alone, so that the edge keeps its sense
  lassign [box_centre [$iterm getBBox]] x y
  set feeds {}
  set net [$input getNet]
  for {set level 0} {$level < $clock_feed_levels_below} {incr level} {
    set nearest ""
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || $cell eq $inst || ![string match BUF* [[$cell getMaster] getName]]} {
        continue
      }
      lassign [box_centre [$cell getBBox]] cell_x cell_y
      set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $cell
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      break
    }
    set net [[$nearest findITerm Y] getNet]
    lappend feeds $net
  }
  set net [$input getNet]
  while {$net ne "NULL"} {
    lappend feeds $net
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set above [$net getFirstOutput]
    if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} {
      break
    }
    set net [driver_input $above]
  }

  set choice {}
  foreach feed [lsort -unique [concat $feeds $more_feeds]] {
    $input disconnect
    $input connect $feed
    foreach place [list [feed_location $feed] [list $x $y]] {
      lassign $place place_x place_y
      $inst setLocation $place_x $place_y
      estimate_parasitics {*}$estimate
      set target [mean_clock_arrival clk SS]
      require {$target > 0} "no mean register clock arrival at SS"
      # The buffer's output counts as well as the pin. Its slew comes from the cell's table at the whole load,
      # and behind a memory's 25 fF it ran 14 ps above the slew at the pin and over the aim.
      foreach cell $cells {
        replace_cell [$inst getName] $cell
        estimate_parasitics {*}$estimate
        set slew [get_property $pin slew_max]
        set feed_slew [get_property [get_pins [$inst getName]/A] slew_max]
        set drive_slew [get_property [get_pins [$inst getName]/Y] slew_max]
        set gap [expr {[pin_arrival $pin SS] + [$insertion $slew] - $target}]
        if {max($slew, $feed_slew, $drive_slew) <= $clock_slew_aim && ($choice eq "" || abs($gap) < abs([lindex $choice 0]))} {
          set choice [list $gap $feed $cell $place_x $place_y]
        }
      }
    }
  }
  require {[llength $choice] > 0} "no feed of $name keeps the clock slew within $clock_slew_aim ps"
  lassign $choice gap feed cell place_x place_y
  $input disconnect
  $input connect $feed
  $inst setLocation $place_x $place_y
  replace_cell [$inst getName] $cell
  puts [format "%s: clock pin behind a %s from %s, %+.1f ps from its aim at SS" $name $cell [$feed getName] $gap]
}

proc balance_slices {args} {
  global slice_master slice_clock_cells
  # the mean reads 0 unless the tree counts as built, which is so by the time this runs
  set ::clock_tree_built 1
  foreach name [instances_of $slice_master] {
    feed_clock_pin $name clk slice_clock $slice_clock_cells slice_insertion_at_ss $args
  }
  estimate_parasitics {*}$args
}

# slice clock pins: arrival at the pin, insertion inside from the view, and their sum against the top's registers
proc slice_clock_lines {corners} {
  global slice_master
  set lines {}
  foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    foreach name [instances_of $slice_master] {
      set pin [get_pins $name/clk]
      set arrival [pin_arrival $pin $corner]
      set inside [slice_insertion $corner [expr {[get_property $pin slew_max] * 1.0}]]
      lappend lines [format "%s %s clock pin %.1f ps, insertion %.1f ps, registers at %.1f ps, top registers' mean %.1f ps, difference %+.1f ps" \
        $corner $name $arrival $inside [expr {$arrival + $inside}] $mean [expr {$arrival + $inside - $mean}]]
    }
  }
  return $lines
}

# insertion delay in the slice's view of a corner at a given clock slew, midway between its
# min_clock_tree_path and max_clock_tree_path tables (rising edge)
proc slice_insertion {corner slew} {
  global slice_lib
  set channel [open [regsub {_SS\.lib$} $slice_lib _${corner}.lib]]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template table]} {
      error "the slice's $corner view has no $kind table"
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "the slice's $corner view has no index for $template"
    }
    lappend values [interpolate [split $index ,] [split $table ,] $slew]
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2}
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $xs [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  set y0 [lindex $ys $i]
  set y1 [lindex $ys [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc stage_reports {stage corners} {
  global build_dir report_path_count
  set reports $build_dir/reports
  file mkdir $reports
  set summary [corner_summary $stage $corners]
  foreach corner $corners {
    lappend summary [format "%s %s mean register clock arrival %.1f ps" $stage $corner [mean_clock_arrival clk $corner]]
  }
  lappend summary {*}[slice_clock_lines $corners]
  set channel [open $reports/${stage}_summary.rpt w]
  puts $channel [join $summary \n]
  close $channel
  foreach corner $corners {
    tee -quiet -file $reports/${stage}_skew_$corner.rpt "report_clock_skew -scenes $corner -include_internal_latency -digits 1"
    tee -quiet -file $reports/${stage}_latency_$corner.rpt "report_clock_latency -scenes $corner -include_internal_latency -digits 1"
  }
  report_checks -path_delay max -group_path_count $report_path_count -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count $report_path_count -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
  tee -quiet -file $reports/${stage}_cells.rpt report_cell_usage
  report_design_area
}

# cells on functional paths near their setup limit, written by a functional stage for the shift stage after it
proc write_shift_guard {path} {
  global shift_guard_slack
  set names {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $shift_guard_slack} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      lappend names [[$iterm getInst] getName]
    }
  }
  set names [lsort -unique $names]
  set channel [open $path w]
  puts $channel [join $names \n]
  close $channel
  puts "shift guard: [llength $names] cells with under $shift_guard_slack ps of setup at SS"
}

# The shift-mode repair leaves the guarded cells and their signal nets as they are. The marks are
# taken off before the stage is saved.
proc guard_functional_paths {path} {
  require {[file exists $path]} "no shift guard at $path"
  set block [ord::get_db_block]
  set channel [open $path]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set guarded {}
  foreach name $names {
    set inst [$block findInst $name]
    require {$inst ne "NULL"} "shift guard: no cell $name"
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend guarded $inst
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
      }
      $net setDoNotTouch 1
      lappend guarded $net
    }
  }
  puts "shift guard: [llength $names] cells and their nets held"
  set ::shift_guarded $guarded
}

proc release_functional_paths {} {
  foreach object $::shift_guarded {
    $object setDoNotTouch 0
  }
  set ::shift_guarded {}
}

# hold repaired to the plan's margin above the constraints' hold uncertainty
# Hold repair may use the HB delay cells, and it turned port buffers into them, which then drove long
# wires with slews over 150 ps, so the port buffers keep their cells while it runs.
proc with_hold_margin {script} {
  global hold_margin port_buffer_pattern
  set uncertainty [sdc_hold_uncertainty]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $port_buffer_pattern [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  dict for {clock value} $uncertainty {
    set_clock_uncertainty -hold [expr {$value + $hold_margin}] [get_clocks $clock]
  }
  puts "hold repair at [join [lmap {clock value} $uncertainty {format "%s %.1f ps" $clock [expr {$value + $hold_margin}]}] {, }] of hold uncertainty"
  uplevel 1 $script
  dict for {clock value} $uncertainty {
    set_clock_uncertainty -hold $value [get_clocks $clock]
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

source [file join $script_dir .. backend_common.tcl]

# stages
set stage_cts 7_cts
set stage_groute 8_groute
set stage_route 9_route
set stage_final final

# corners and modes: setup is repaired at SS and hold at FF, with SS hold checked too,
# and the shift mode joins in for the hold of the scan ports
set repair_corners {SS FF}
set repair_modes {func shift}
set view_corners {SS TT FF}

# input buffers
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_load_pattern {^(BUF|HB|S?DF)}
set clock_ports {clk}

# clock tree
# the constraints limit clock-path slew to 60 ps, and the tree and the cells hung on it after it is
# built aim at 50, since routed wires come out slower than estimated
set clock_slew_aim 50
# the tree is built of SLVT buffers, which take its insertion from about 300 ps to about 230 ps at SS, and
# the skew limit keeps the builder from spending skew on data paths, which left the port registers late
set clock_max_skew 15
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_gate_pattern {ICG*}
set strap_layer M5
# the RTL's x1 clock gates are sized up before the tree
set clock_gate_cell ICGx4_ASAP7_75t_SL
set macro_clock_pins {clk wclk rclk}
set clock_cell_pattern {^(BUF|INV|HB)}
# the memories' clock gates: the fastest of the cells that drive a memory clock pin within the slew aim
set memory_gate_cell ICGx8DC_ASAP7_75t_SL

# repair
set setup_margin_cts 15
# The repair on the global routes aims at release 1.0's setup at SS less the 3 ps that a release may lose,
# with 6 ps over for what detailed routing took from the worst path of release 1.1. At 5 ps it left that
# path, a CRC bit with long weakly driven wires, at whatever the tree and the placement gave it.
set setup_margin_groute 40
set setup_margin_route 5
# Hold is repaired on the global routes with a wider margin than the plan's (Hold margin), which the
# slice's released layout was built with. The routed stage mends what falls below release 1.0's hold at FF
# (+10.3 ps) with 0.7 ps over, since the global routes' repair stops within a ps or two of its margin and
# detailed routing then takes a few tenths from some ends.
set hold_margin 10
set hold_margin_routed 11
# The router pads every end that meets a positive hold margin narrowly, which took about 330 cells and up
# to 16 ps of setup on the routed slice, and 625 cells at the margin above. That margin is therefore set as
# extra hold uncertainty while hold is mended, and the repair aims just under 0, which ends the padding.
set hold_repair_aim -0.01
set hold_buffer_percent 40
# The platform bars the HB delay cells with the other small cells. Hold repair alone may use them,
# since one does the work of about three buffers.
set hold_cells {HB*xp67_ASAP7_75t_*}
# At the top each DRAM input runs from its die pin through one port buffer straight to this pin, against a
# budget that counts from the top's mean clock arrival. The slice's tree is mostly cells and the top's path
# to the slice's clock pin mostly wire, so at FF the slice's registers lie later against the top's mean than
# at SS (in make-signoff-9's top after its tree, some 23 ps at FF, while the DRAM inputs had over 69 ps of
# hold to spare at SS). The slice's own repair had left its DRAM read data about 14 ps of hold slack at FF,
# its views asked the top for 94 ps of hold at these pins on average (release 1.2: 80 ps), and the top's
# hold repair padded the pins that met its margin narrowly: 809 hold cells, against 7 in release 1.2. The slice's hold repairs therefore
# take these inputs as arriving this much earlier than its constraints say, which the views then carry to
# the top as a smaller hold requirement.
set dram_hold_reserve 25
set scan_enable_slew_margin 20

# global route
# detailed routing waits while setup misses by more than 5% of the period or hold by more than the hold uncertainty
set groute_setup_floor -50
set groute_hold_floor -8
set groute_iterations 100

# detailed route
set droute_iterations 64

# finish
# decap cells carry M1 shapes that can break spacing to routed wires, so the rows get plain fillers only
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set antenna_margin 10
source [file join $script_dir .. rc_extraction.tcl]

# views
set view_dir $build_dir/views

# sessions with a scene for each mode and corner, named CORNER in the first mode and CORNER_MODE in the others
proc scene_name {mode corner} {
  global repair_modes
  expr {$mode eq [lindex $repair_modes 0] ? $corner : "${corner}_$mode"}
}

proc repair_scenes {} {
  global repair_modes repair_corners
  set scenes {}
  foreach mode $repair_modes {
    foreach corner $repair_corners {
      lappend scenes [scene_name $mode $corner]
    }
  }
  return $scenes
}

proc read_modes {} {
  global sdc_file repair_modes
  foreach mode $repair_modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $sdc_file
  }
}

proc open_corners {stage {tree_built 1}} {
  global build_dir sdc_file platform_dir dont_use repair_modes repair_corners script_dir
  set files {}
  foreach corner $repair_corners {
    foreach file [corner_liberty $corner] {
      if {$file ni $files} {
        read_liberty $file
        lappend files $file
      }
    }
  }
  read_db $build_dir/$stage.odb
  prepare_extraction

  # port budgets count from the tree's mean arrival once it stands
  set ::clock_tree_built $tree_built
  foreach mode $repair_modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $sdc_file
    foreach corner $repair_corners {
      define_scene [scene_name $mode $corner] -mode $mode -liberty [corner_liberty $corner]
    }
  }
  source [file join $script_dir .. rc_layers.tcl]
  set_dont_use $dont_use
  set_layers
}

# runs a hold repair with the DRAM inputs' early arrival moved earlier by the reserve above, in every mode,
# and reads the constraints again after it
proc with_dram_hold_reserve {script} {
  global repair_modes dram_hold_reserve
  foreach mode $repair_modes {
    set_mode $mode
    set inputs [get_ports -filter "direction == input" dram_*]
    require {[llength $inputs] > 0} "mode $mode: no DRAM inputs for the hold reserve"
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$dram_hold_reserve}] $inputs
  }
  uplevel 1 $script
  read_modes
}

# the scan enable is held constant in each mode, which hides the slews of its tree from the timer,
# so that tree is repaired with the case analysis lifted and the constraints are read again after
proc repair_scan_enable {} {
  global repair_modes scan_enable_port scan_enable_slew_margin
  foreach mode $repair_modes {
    set_mode $mode
    unset_case_analysis [get_ports $scan_enable_port]
  }
  repair_design -slew_margin $scan_enable_slew_margin -cap_margin $scan_enable_slew_margin
  read_modes
}

proc stage_reports {stage scenes} {
  global build_dir report_path_count repair_corners
  set reports $build_dir/reports
  file mkdir $reports
  set summary [corner_summary $stage $scenes]
  foreach corner $repair_corners {
    lappend summary "$stage $corner mean clock arrival [format %.1f [mean_clock_arrival clk $corner]]"
  }
  set channel [open $reports/${stage}_summary.rpt w]
  puts $channel [join $summary \n]
  close $channel
  foreach scene $scenes {
    tee -quiet -file $reports/${stage}_skew_$scene.rpt "report_clock_skew -scenes $scene -digits 1"
    tee -quiet -file $reports/${stage}_latency_$scene.rpt "report_clock_latency -scenes $scene -digits 1"
  }
  report_checks -path_delay max -group_path_count $report_path_count -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count $report_path_count -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $reports/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
  tee -quiet -file $reports/${stage}_cells.rpt report_cell_usage
  report_design_area
}

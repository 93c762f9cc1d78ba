source [file join [file dirname [file normalize [info script]]] load.tcl]
source $script_dir/settings_backend.tcl

set step $::env(TOP_SHIFT_STEP)
file mkdir $build_dir/reports
set backend_mode shift

# The functional mode holds the scan inputs at 0 and leaves scan_out and the test-mode reset bypass
# untimed, so the first hold repair after the tree runs in shift and covers those paths with the rest.
if {$step eq "tree"} {
  open_corners $stage_cts $repair_corners
  estimate_parasitics -placement
  corner_summary shift_tree $repair_corners

  # The functional stages see the scan inputs as constants, so the slews of their nets into the slices
  # (a port buffer driving the length of the die, 360 ps at sign-off against the slice view's 300 ps)
  # are repaired here. Every other net had its slews repaired in the functional stage and is held while
  # this repair runs, so that no functional path changes after its own repair.
  set block [ord::get_db_block]
  set scan_path_cells {^(BUF|INV|HB)}
  set scan_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[string match "${scan_in_port}\\\[*" [$bterm getName]]} {
      # from the scan input through its buffers
      set front [list $net]
      while {[llength $front] > 0} {
        set front [lassign $front net]
        dict set scan_nets [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || ![regexp $scan_path_cells [[$inst getMaster] getName]]} {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend front [$output getNet]
            }
          }
        }
      }
    } elseif {[string match "${scan_out_port}\\\[*" [$bterm getName]]} {
      # back from the scan output through the buffers that feed it alone
      while {$net ne "NULL"} {
        dict set scan_nets [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp $scan_path_cells [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set net [driver_input $driver]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
          break
        }
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $scan_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "shift slew repair: [dict size $scan_nets] scan nets open, [llength $held] nets held"
  repair_design
  foreach net $held {
    $net setDoNotTouch 0
  }
  corner_summary shift_tree_limits $repair_corners

  guard_functional_paths $build_dir/$stage_cts.guard
  with_hold_margin {
    with_hold_cells {
      repair_timing -hold -hold_margin $hold_repair_margin -max_buffer_percent $hold_buffer_percent
    }
  }
  release_functional_paths
  detailed_placement
  check_placement -verbose

  estimate_parasitics -placement
  stage_reports $stage_shift $repair_corners
  save_backend_stage $stage_shift
  exit
}

# Routing moves the scan paths' hold by some ps, and the functional stages never see them, so the
# routed database is mended once more in shift on extracted wires.
require {$step eq "routed"} "TOP_SHIFT_STEP is $step, not tree or routed"
open_corners $stage_route $repair_corners
set_propagated_clock [all_clocks]
set extraction [list -ext_model_file $extraction_rules]
extract_for_timing {*}$extraction
corner_summary shift_routes $repair_corners

guard_functional_paths $build_dir/$stage_route.guard
repair_routed_stage $stage_shift_routed release_functional_paths
exit

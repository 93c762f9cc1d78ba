source [file join [file dirname [file normalize [info script]]] load.tcl]
source $script_dir/settings_backend.tcl

# one corner a session, since with several loaded every view gets the slow corner's clock to output;
# the constraints leave out the drivers at the pins (TIMING_VIEW), which the top's own cells replace
set corner $::env(SLICE_CORNER)
set ::env(TIMING_VIEW) 1
read_timing $corner
read_db $build_dir/$stage_final.odb
set ::clock_tree_built 1
read_constraints 0
read_spef $build_dir/$stage_final.spef

file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# limits and clock pins at this corner
set reports $build_dir/reports
file mkdir $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/views_${corner}_limits.rpt
set clock_pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
        lappend clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
set slowest 0.0
foreach pin $clock_pins {
  set slowest [expr {max($slowest, [get_property $pin slew_max])}]
}
set line [format "%s: %d clock pins, slew at most %.1f ps, mean register arrival %.1f ps" \
  $corner [llength $clock_pins] $slowest [mean_clock_arrival clk]]
puts $line
set channel [open $reports/views_${corner}_clock.rpt w]
puts $channel $line
close $channel
exit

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

# One view serves both modes, so the scan enable and scan inputs are left free and the view keeps
# the functional arcs beside those of the scan pins. The top's own case analysis picks the mode.
unset_case_analysis [get_ports "$scan_enable_port $scan_in_port*"]
unset_path_exceptions -to [get_ports $scan_out_port*]

# constraints as the view sees them
set reports $build_dir/reports
file mkdir $reports
set view_sdc $reports/views_$corner.sdc
write_sdc -no_timestamp $view_sdc
set channel [open $view_sdc]
set constraints [read $channel]
close $channel
require {![regexp -line {^set_driving_cell} $constraints]} "$view_sdc still drives the inputs"
require {![regexp -line "^set_case_analysis.*$scan_enable_port" $constraints]} "$view_sdc still holds $scan_enable_port"

file mkdir $view_dir
set liberty $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/${design}_whole.lef
}

# a block's view carries its outline, so that replaces the cell area that the model gives
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format %.3f [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]
set channel [open $liberty]
set model [read $channel]
close $channel
set pattern [format {(\n  cell \("%s"\) \{\n    area : )[0-9.]+;} $design]
set count [regsub $pattern $model "\\1$outline;" model]
require {$count == 1} "$liberty has no single area line for $design"
set channel [open $liberty w]
puts -nonewline $channel $model
close $channel

# limits and clock pins at this corner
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

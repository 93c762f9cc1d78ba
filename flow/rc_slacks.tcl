set level $::env(RC_LEVEL)
set corner $::env(RC_CORNER)
set endpoints_file $::env(RC_ENDPOINTS)
set out_file $::env(RC_SLACKS)
if {$level ni {slice top}} {
  error "RC_LEVEL is $level, not slice or top"
}
source [file join [file dirname [file normalize [info script]]] $level load.tcl]
source $script_dir/settings_backend.tcl

# the routed stage at one corner in the functional mode, on the parasitics that it hands on
# The port budgets count from the registers' mean clock arrival when the constraints are read, so they
# are read once more after the parasitics, as sign-off reads them.
if {$level eq "slice"} {
  set repair_corners $corner
  set repair_modes func
  open_corners $stage_final 0
} else {
  open_corners $stage_final $corner 0
}
set_propagated_clock [all_clocks]
read_spef $build_dir/$stage_final.spef
set ::clock_tree_built 1
if {$level eq "slice"} {
  read_modes
} else {
  read_backend_constraints
}
set_propagated_clock [all_clocks]

set channel [open $endpoints_file]
set endpoints [split [string trim [read $channel]] \n]
close $channel
if {[llength $endpoints] == 0} {
  error "no endpoints in $endpoints_file"
}
set lines {}
foreach line $endpoints {
  lassign [split $line \t] check name
  set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "no pin or port $name in the routed $level"
  }
  lappend lines [join [list $check $name [get_property $pin $property]] \t]
}
set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
exit

set level $::env(RC_LEVEL)
set out_dir $::env(RC_OUT)
if {$level ni {slice top}} {
  error "RC_LEVEL is $level, not slice or top"
}
source [file join [file dirname [file normalize [info script]]] $level load.tcl]
source $script_dir/settings_backend.tcl
if {![file exists $build_dir/$stage_groute.odb]} {
  error "no global-route database at $build_dir/$stage_groute.odb"
}

# one scene at SS in the functional mode, with the level's own wire values
if {$level eq "slice"} {
  set repair_corners SS
  set repair_modes func
  open_corners $stage_groute
} else {
  open_corners $stage_groute SS
}
if {[info exists ::env(RC_ESTIMATE)] && $::env(RC_ESTIMATE) ne ""} {
  source $::env(RC_ESTIMATE)
}

# estimates, each written as SPEF
file mkdir $out_dir
foreach {kind option} {placement -placement groute -global_routing} {
  foreach old [glob -nocomplain $out_dir/$kind*.spef] {
    file delete $old
  }
  estimate_parasitics $option -spef_file $out_dir/$kind.spef
  set written [glob -nocomplain $out_dir/$kind*.spef]
  if {[llength $written] != 1} {
    error "$kind estimate: expected one SPEF in $out_dir, found [llength $written]"
  }
  file rename -force [lindex $written 0] $out_dir/$kind.spef
}
exit

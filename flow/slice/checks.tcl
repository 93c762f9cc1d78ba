source [file join [file dirname [file normalize [info script]]] load.tcl]

set stage [expr {[info exists ::env(SLICE_CHECK_STAGE)] ? $::env(SLICE_CHECK_STAGE) : $stage_place}]
read_timing SS
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc fault {message} {
  global faults
  lappend faults $message
  puts "FAULT: $message"
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# constraints in both modes: every line reads without a warning, so none matches nothing,
# and every endpoint is timed in one mode at least (scan_in reaches SI only while shifting)
source [file join $script_dir .. rc_layers.tcl]
set unconstrained {}
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  tee -variable sdc_messages -quiet [list read_sdc -mode $mode $sdc_file]
  foreach line [split $sdc_messages \n] {
    if {[regexp {WARNING|ERROR} $line]} {
      fault "constraints, $mode mode: $line"
    }
  }
  define_scene $mode -mode $mode -liberty [corner_liberty SS]
  set_mode $mode
  tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
  set listing ""
  foreach line [split $setup_messages \n] {
    if {[regexp {unconstrained endpoints} $line]} {
      set listing endpoints
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $listing eq "endpoints"} {
      dict lappend unconstrained $name $mode
    } elseif {[string trim $line] ne ""} {
      set listing ""
      fault "timing setup, $mode mode: [string trim $line]"
    }
  }
}
dict for {name modes} $unconstrained {
  if {[llength $modes] == 2} {
    fault "endpoint $name is timed in no mode"
  }
}
puts "[dict size $unconstrained] endpoints are timed in one mode only"

# macros: placed and fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fault "macros: none found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name at ([microns [$box xMin]], [microns [$box yMin]]) leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fault "macro $name origin ([microns $x], [microns $y]) is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set overlap [$other getBBox]
    if {[$box xMin] < [$overlap xMax] && [$overlap xMin] < [$box xMax] && [$box yMin] < [$overlap yMax] && [$overlap yMin] < [$box yMax]} {
      fault "macros $name and [$other getName] overlap"
    }
  }
}
set placement_messages ""
if {[catch {tee -variable placement_messages -quiet {check_placement -verbose}} message]} {
  fault "placement: $message"
}
foreach line [split $placement_messages \n] {
  if {[regexp {ERROR|WARNING|violation} $line]} {
    fault "placement: $line"
  }
}

# supplies: every supply pin on its net, and each grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    fault "power grid $net: $message"
  }
}

set report $build_dir/reports/checks.rpt
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "$stage: [llength $faults] faults"
foreach message $faults {
  puts $channel $message
}
close $channel
if {[llength $faults] > 0} {
  error "$stage fails [llength $faults] checks, listed in $report"
}
puts "$stage passes the constraint, macro and supply checks"
exit

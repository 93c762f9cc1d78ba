proc fail {message} {
  puts "power groups: $message"
  exit 1
}

proc require_file {path} {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
  return $path
}

foreach name {POWER_DB POWER_SIGNOFF POWER_CORNER POWER_LIBS POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set signoff $::env(POWER_SIGNOFF)
set corner $::env(POWER_CORNER)
set out $::env(POWER_OUT)
file mkdir $out

# inputs of the sign-off power run
set database [require_file $::env(POWER_DB)]
set parasitics [require_file $signoff/parasitics/$corner.spef]
set loads [require_file $signoff/power/ports.sdc]
set mode [require_file $signoff/power/mode.sdc]
set activity_file [require_file $signoff/activity/activity.tcl]
set macro_libs [lsort [glob -nocomplain $signoff/power/macro*.lib]]
if {[llength $macro_libs] == 0} {
  fail "no macro Liberty in $signoff/power"
}

# libraries, layout and parasitics
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) {
  read_liberty [require_file $lib]
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $database
read_spef $parasitics
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $loads

# workload activity
# The file is a list of set commands followed by the loop that applies them.
# Only the list is taken, and it is applied here with the same naming rule
# (escapes dropped, hierarchy separator as a dot), because the timer used here
# has no command for a single pin's activity.
set channel [open $activity_file]
set activity_lines [split [read $channel] \n]
close $channel
array set activity {}
set line_number 0
set applier ""
foreach line $activity_lines {
  incr line_number
  if {$applier ne ""} {
    append applier $line \n
    continue
  }
  if {[string trim $line] eq ""} continue
  if {[string match "foreach *" $line]} {
    append applier $line \n
    continue
  }
  if {[catch {llength $line} words] || $words != 3 || [lindex $line 0] ne "set"
      || ![regexp {^::so::activity\((.+)\)$} [lindex $line 1] -> key]
      || [llength [lindex $line 2]] != 2
      || ![string is double -strict [lindex $line 2 0]]
      || ![string is double -strict [lindex $line 2 1]]} {
    fail "$activity_file:$line_number: line not understood: [string range $line 0 120]"
  }
  set activity($key) [lindex $line 2]
}
if {[array size activity] == 0} {
  fail "$activity_file holds no activity"
}
if {[string first {string map {\\ {} / .}} $applier] < 0
    || [string first {get_pins -hierarchical *} $applier] < 0
    || [string first {get_ports *} $applier] < 0} {
  fail "$activity_file: the loop that applies the activity names its objects in a way this script does not know"
}

proc activity_key {object} {
  string map {\\ {} / .} [get_full_name $object]
}

# pins by value, so that each value is set once
array set pins_by_value {}
set pin_duty [dict create]
foreach pin [get_pins -hierarchical *] {
  set key [activity_key $pin]
  if {[info exists activity($key)]} {
    lappend pins_by_value($activity($key)) $pin
    dict set pin_duty $pin [lindex $activity($key) 1]
  }
}
foreach value [array names pins_by_value] {
  lassign $value density duty
  set_power_activity -pins $pins_by_value($value) -density [expr {$density * 1e-9}] -duty $duty
}
set annotated_ports 0
foreach port [get_ports *] {
  set key [activity_key $port]
  if {[info exists activity($key)] && [get_property $port direction] in {input inout}} {
    lassign $activity($key) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated_ports
  }
}

# annotation, counted as the sign-off run counts it
set pin_count 0
set unannotated {}
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_nets -quiet -of_objects $pin]] == 0} continue
  incr pin_count
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    lappend unannotated [get_full_name $pin]
  }
}
set channel [open $out/unannotated.txt w]
foreach name $unannotated {
  puts $channel $name
}
close $channel
puts "power groups: $pin_count pins on nets, [llength $unannotated] without activity, $annotated_ports input ports set"

# power of each instance with the workload activity
set scene [sta::cmd_scene]
set instances [sta::network_leaf_instances]
array set power {}
foreach inst $instances {
  set power($inst) [sta::instance_power $inst $scene]
}
report_power -format json -digits 9 > $out/design.json

# clock pins of registers and memories
# The power drawn through a clock pin is found as the difference that the
# pin makes when its activity is set to zero, duty kept so that leakage does
# not move. The output arcs of a flop keep their own annotated activity.
array set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      set block_masters([$master getName]) 1
    }
  }
}
array set clock_port {}
set clock_pins_by_duty [dict create]
set clocked {}
foreach inst $instances {
  set master [get_property $inst ref_name]
  if {[get_property $inst is_clock_gate]} continue
  if {![get_property $inst is_sequential] && ![info exists block_masters($master)]} continue
  set found 0
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property $pin lib_pin_name]
    if {![info exists clock_port($master/$port)]} {
      set lib_pin [get_lib_pins -quiet $master/$port]
      set clock_port($master/$port) [expr {[llength $lib_pin] && [get_property $lib_pin is_clock]}]
    }
    if {$clock_port($master/$port) && [dict exists $pin_duty $pin]} {
      dict lappend clock_pins_by_duty [dict get $pin_duty $pin] $pin
      set found 1
    }
  }
  if {$found} {
    lappend clocked $inst
  }
}
dict for {duty pins} $clock_pins_by_duty {
  set_power_activity -pins $pins -density 0 -duty $duty
}
array set clock_pin_power {}
foreach inst $clocked {
  set stopped [sta::instance_power $inst $scene]
  set clock_pin_power($inst) [expr {[lindex $power($inst) 0] - [lindex $stopped 0]}]
}

# clock network
# Traced from the source of every clock of the mode's constraints through
# buffers, inverters, clock gates and any other cell on the way, up to the
# clock pins of registers and memories. The constraints are loaded only now,
# because a clock would replace the workload's activity on every pin it
# reaches, gated branches included.
source $mode
array set on_clock {}
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend frontier $source
  }
}
if {[llength $frontier] == 0} {
  fail "$mode defines no clock with a source"
}
array set seen {}
while {[llength $frontier]} {
  set next {}
  foreach driver $frontier {
    foreach net [get_nets -quiet -of_objects $driver] {
      foreach load [get_pins -quiet -of_objects $net -filter {direction == input}] {
        set inst [get_cells -of_objects $load]
        set name [get_full_name $inst]
        if {[info exists seen($name)]} continue
        set seen($name) 1
        set master [get_property $inst ref_name]
        if {[info exists block_masters($master)]} continue
        if {[get_property $inst is_sequential] && ![get_property $inst is_clock_gate]} continue
        set on_clock($name) 1
        lappend next {*}[get_pins -of_objects $inst -filter {direction == output}]
      }
    }
  }
  set frontier $next
}

# one line for each instance
set channel [open $out/instances.tsv w]
puts $channel [join {instance master block register clock_gate clock_net internal_w switching_w leakage_w total_w clock_pin_w} \t]
foreach inst $instances {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set clock_pin 0.0
  if {[info exists clock_pin_power($inst)]} {
    set clock_pin $clock_pin_power($inst)
  }
  puts $channel [join [list [string map {\\ {}} $name] $master \
    [info exists block_masters($master)] [get_property $inst is_sequential] [get_property $inst is_clock_gate] \
    [info exists on_clock($name)] {*}$power($inst) $clock_pin] \t]
}
close $channel
puts "power groups: [llength $instances] instances written to $out/instances.tsv"
exit 0

set database $::env(COUNT_DB)
set output $::env(COUNT_OUT)
if {![file exists $database]} {
  error "cell count: no database at $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the top's port buffer names, from its settings, which are read apart from this script's own names
set settings [interp create]
$settings eval [list source [file join [file dirname [file normalize [info script]]] top settings.tcl]]
set port_buffer_pattern [$settings eval {set port_buffer_pattern}]
interp delete $settings

# kinds, first match wins
# repair names its buffers by purpose, the tree builder its cells clkbuf_*, and the flow its own
# buffers at ports, memories and slices; what is left came from synthesis
set kinds [list \
  taps          {master {^TAPCELL}} \
  fillers       {master {^(FILLER|DECAP)}} \
  blocks        {block 1} \
  clock_tree    {name {^(clkbuf_|memory_clock|slice_clock)}} \
  clock_gates   {master {^ICG}} \
  hold          {name {^hold}} \
  port_buffers  [list name "^port_buffer|$port_buffer_pattern"] \
  scan          {name {^scan_out_buffer}} \
  repair        {name {^(rebuffer|split|load_slew|wire|max_cap|max_length|remap|gate_clone)}} \
  logic         {any 1} \
]

set counts {}
set areas {}
foreach {kind rule} $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  foreach {kind rule} $kinds {
    lassign $rule field value
    set match [switch $field {
      master { regexp $value $master_name }
      name { regexp $value $name }
      block { $master isBlock }
      any { expr 1 }
    }]
    if {$match} {
      dict incr counts $kind
      dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      break
    }
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "cell count: $database holds no instances"
}
set placed [expr {$total - [dict get $counts fillers]}]
set channel [open $output w]
puts $channel [format "%-14s %8s %12s" kind cells area_um2]
foreach {kind rule} $kinds {
  puts $channel [format "%-14s %8d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
set own [expr {$placed - [dict get $counts taps] - [dict get $counts blocks]}]
puts $channel [format "%-14s %8d" placed $placed]
puts $channel [format "%-14s %8d" placed_own $own]
close $channel
puts [format "cell count of %s: %d placed cells, %d with taps and blocks aside, %d hold, %d in the clock tree" \
  $database $placed $own [dict get $counts hold] [dict get $counts clock_tree]]

# the level's limit on its own cells, taps and blocks aside
set limit $::env(COUNT_LIMIT)
if {$limit ne "" && $own > $limit} {
  puts "cell count: FAIL, $own cells of $database, taps and blocks aside, over the limit of $limit"
  exit 1
}
exit

set mode $::env(TOP_CELLS_MODE)
set database $::env(TOP_CELLS_DB)
set output $::env(TOP_CELLS_OUT)
if {![file exists $database]} {
  error "top cells: no database at $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# instance names of one stage, for the comparison by stage
if {$mode eq "names"} {
  set channel [open $output w]
  foreach inst [$block getInsts] {
    puts $channel [$inst getName]
  }
  close $channel
  puts "top cells: [llength [$block getInsts]] instance names of $database"
  exit
}
if {$mode ne "analyse"} {
  error "top cells: TOP_CELLS_MODE is $mode, not names or analyse"
}

# buffer families by name prefix
# The meaning of each prefix is read off the repair summaries in the stage logs, see the run record.
set families {
  input      {buffer_ports -inputs}
  output     {buffer_ports -outputs}
  hold       {repair_timing -hold}
  load_slew  {repair_design slew, capacitance, fan-out and block-pin edges}
  wire       {repair_design long wires}
  max_length {repair_design long wires past the length cap}
  max_cap    {repair_design capacitance}
  split      {repair_design fan-out split}
  rebuffer   {repair_timing -setup buffering}
  remap      {repair_timing -setup rebuilt logic}
  gate_clone {repair_timing -setup cloned gates}
}
# other cells that the flow puts in, outside this count
set other_families {clkbuf_ memory_clock slice_clock scan_enable_tree_ scan_out_driver_}
set buffer_master {^(BUF|HB)}

# port buffers go by the top's own name pattern, whose group is their family
set settings [interp create]
$settings eval [list source [file join [file dirname [file normalize [info script]]] top settings.tcl]]
set port_buffer_pattern [$settings eval {set port_buffer_pattern}]
interp delete $settings
set port_families {input output}

proc family_of {name} {
  global families port_buffer_pattern port_families
  if {[regexp $port_buffer_pattern $name -> family]} {
    if {$family ni $port_families} {
      error "top cells: port buffer $name is of no port family ($port_families)"
    }
    return $family
  }
  foreach {prefix cause} [dict remove $families {*}$port_families] {
    if {[regexp "^${prefix}\[0-9\]+\$" $name]} {
      return $prefix
    }
  }
  return ""
}

proc other_family {name} {
  global other_families
  foreach prefix $other_families {
    if {[string match ${prefix}* $name]} {
      return 1
    }
  }
  return 0
}

# counted instances, and a stop on any buffer that no family explains
set counted {}
set transparent {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set family [family_of $name]
  if {$family ne ""} {
    dict set counted $name $family
    if {[regexp $buffer_master $master]} {
      dict set transparent $name 1
    }
    continue
  }
  # synthesis names its own cells _N_, buffers among them
  if {[regexp $buffer_master $master] && ![other_family $name] && ![regexp {^_[0-9]+_$} $name]} {
    error "top cells: buffer $name ($master) has a name of no known family"
  }
  if {[regexp {^[a-z][a-z_]*[0-9]+$} $name] && ![string match u_* $name] && ![other_family $name]} {
    error "top cells: $name ($master) looks inserted but has a name of no known family"
  }
}
if {[dict size $counted] == 0} {
  error "top cells: $database holds no repair, port or hold cells"
}

# wire length per layer of a routed net, in um
proc layer_lengths {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set lengths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  # opcodes: 0 path, 1 junction, 2 short, 4 point, 5 point with extension, 6 and 7 vias, 12 end
  while {[set op [$decoder next]] != 12} {
    if {$op <= 3} {
      set previous {}
    } elseif {$op == 4 || $op == 5} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict incr lengths [[$decoder getLayer] getName] $step
      }
      set previous [lrange $point 0 1]
    }
  }
  $decoder -delete
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  set expected [$wire getLength]
  if {abs($total - $expected) > 0.01 * $expected + 2 * $dbu} {
    error "top cells: decoded [expr {$total / double($dbu)}] um on [$net getName], the wire holds [expr {$expected / double($dbu)}] um"
  }
  dict map {layer length} $lengths {expr {$length / double($dbu)}}
}

proc value_or_zero {values key} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return 0.0
}

proc net_length {lengths} {
  tcl::mathop::+ 0.0 {*}[dict values $lengths]
}

proc format_layers {lengths} {
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend parts [format "%s:%.0f" $layer [dict get $lengths $layer]]
  }
  join $parts " "
}

# ends of a net, a top port or a pin of an instance
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName] $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin [pin_name $iterm] $iterm]
    }
  }
  return [list none "" ""]
}

proc is_transparent {inst} {
  global transparent
  dict exists $transparent [$inst getName]
}

# root of the tree that a buffer sits in, through buffers of the counted families
proc tree_root {inst} {
  set steps 0
  while {1} {
    set net [[$inst findITerm A] getNet]
    lassign [net_driver $net] kind name term
    if {$kind eq "pin" && [is_transparent [$term getInst]]} {
      set inst [$term getInst]
      if {[incr steps] > 1000} {
        error "top cells: no root above [$inst getName]"
      }
      continue
    }
    return [list $kind $name $term $net]
  }
}

# ends of a tree below a net: {kind name term depth}, and the buffers met
proc tree_sinks {net depth} {
  set sinks {}
  set buffers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list port [$bterm getName] $bterm $depth]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_transparent $inst]} {
      lappend buffers [list [$inst getName] $depth]
      lassign [tree_sinks [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below more
      lappend sinks {*}$below
      lappend buffers {*}$more
    } else {
      lappend sinks [list pin [pin_name $iterm] $iterm $depth]
    }
  }
  list $sinks $buffers
}

# net class from the ends of a tree
set slice_pattern {^u_slice[0-3]/}
proc end_class {kind name} {
  global slice_pattern
  if {$kind eq "port"} {
    switch -regexp -- $name {
      {^(scan_|test_mode)} { return scan }
      {^(rst_n|apb_presetn)$} { return reset }
      {^dram[0-3]_} { return dram }
      {^apb_} { return apb }
      {^host_} { return host }
    }
    return other
  }
  if {[regexp $slice_pattern $name]} {
    set pin [lindex [split $name /] 1]
    switch -regexp -- $pin {
      {^scan_} { return scan }
      {^rst_n$} { return reset }
      {^dram_} { return dram }
      {^(req_addr|req_be|req_data|req_epoch|req_op|req_reserve|req_tid|req_valid|rsp_credit)} { return request }
      {^(rsp_|req_credit|cmt_)} { return response }
      {^(cfg_|sts_)} { return apb }
    }
    return other
  }
  if {[regexp {/(SI|SE)$} $name]} {
    return scan_chain
  }
  return logic
}

# a flop's scan input makes a tree a scan one only when no other logic hangs on it
set class_order {scan reset dram request response apb host logic scan_chain}
proc tree_class {root_kind root_name sinks} {
  global class_order
  set found {}
  foreach end [concat [list [list $root_kind $root_name]] $sinks] {
    lassign $end kind name
    if {$kind eq "none"} {
      continue
    }
    set class [end_class $kind $name]
    if {$class ne ""} {
      dict set found $class 1
    }
  }
  foreach class $class_order {
    if {[dict exists $found $class]} {
      return [string map {logic other scan_chain scan} $class]
    }
  }
  return other
}

# trees, one for each root net that feeds a counted buffer
set trees {}
set buffer_tree {}
foreach name [dict keys $transparent] {
  if {[dict exists $buffer_tree $name]} {
    continue
  }
  lassign [tree_root [$block findInst $name]] root_kind root_name root_term root_net
  set key [$root_net getName]
  lassign [tree_sinks $root_net 0] sinks buffers
  set class [tree_class $root_kind $root_name $sinks]
  dict set trees $key [dict create root_kind $root_kind root_name $root_name root_term $root_term \
    sinks $sinks buffers $buffers class $class]
  foreach pair $buffers {
    dict set buffer_tree [lindex $pair 0] $key
  }
}

# remapped logic is no buffer: its class comes from the ends of its output net
proc logic_class {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      lassign [net_driver $net] kind name
      lassign [tree_sinks $net 0] sinks
      return [tree_class $kind $name $sinks]
    }
  }
  return other
}

# a tree that joins a top port and slice pins with no top cell between them
proc pass_through {root_kind root_name sinks} {
  global slice_pattern
  if {[llength $sinks] == 0} {
    return logic
  }
  set slice_root [expr {$root_kind eq "pin" && [regexp $slice_pattern $root_name]}]
  foreach sink $sinks {
    lassign $sink kind name
    set slice_end [expr {$kind eq "pin" && [regexp $slice_pattern $name]}]
    if {!(($root_kind eq "port" && $slice_end) || ($slice_root && $kind eq "port"))} {
      return logic
    }
  }
  return pass
}

# stage of first appearance
set stage_names {}
foreach {stage file} $::env(TOP_CELLS_STAGES) {
  if {![file exists $file]} {
    error "top cells: no name list of stage $stage at $file"
  }
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $channel
  if {[dict size $names] == 0} {
    error "top cells: the name list of stage $stage is empty"
  }
  lappend stage_names $stage $names
}
proc first_stage {name} {
  global stage_names
  foreach {stage names} $stage_names {
    if {[dict exists $names $name]} {
      return $stage
    }
  }
  return unseen
}

# one row per counted cell
set rows {}
set net_lengths {}
proc lengths_of {net} {
  global net_lengths
  set name [$net getName]
  if {![dict exists $net_lengths $name]} {
    dict set net_lengths $name [layer_lengths $net]
  }
  dict get $net_lengths $name
}

dict for {name family} $counted {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} size
  if {[dict exists $buffer_tree $name]} {
    set tree [dict get $trees [dict get $buffer_tree $name]]
    set net [[$inst findITerm Y] getNet]
    lassign [tree_sinks $net 0] below
    set class [tree_class [dict get $tree root_kind] [dict get $tree root_name] $below]
    set route [pass_through [dict get $tree root_kind] [dict get $tree root_name] $below]
  } else {
    set class [logic_class $inst]
    set route logic
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  set layer ""
  if {$net ne ""} {
    set lengths [lengths_of $net]
    set longest 0.0
    foreach {each length} $lengths {
      if {$length > $longest} {
        set longest $length
        set layer $each
      }
    }
  }
  if {$layer eq ""} {
    set layer unrouted
  }
  lappend rows [list $name $family $size $class $layer [first_stage $name] $route]
}

# tables
proc tally {rows columns} {
  set counts {}
  foreach row $rows {
    set key {}
    foreach column $columns {
      lappend key [lindex $row $column]
    }
    dict incr counts $key
  }
  return $counts
}

proc write_table {channel title counts} {
  puts $channel "\n$title"
  set total 0
  foreach key [lsort [dict keys $counts]] {
    puts $channel [format "  %-60s %7d" [join $key " / "] [dict get $counts $key]]
    incr total [dict get $counts $key]
  }
  puts $channel [format "  %-60s %7d" total $total]
}

file mkdir $output
set channel [open $output/report.txt w]
puts $channel "database $database"
puts $channel "counted cells [llength $rows], buffer trees [dict size $trees]"
puts $channel "\nfamilies"
foreach {prefix cause} $families {
  puts $channel [format "  %-11s %s" $prefix $cause]
}
write_table $channel "by cause" [tally $rows 1]
write_table $channel "by cause and size" [tally $rows {1 2}]
write_table $channel "by class" [tally $rows 3]
write_table $channel "by cause and class" [tally $rows {1 3}]
write_table $channel "by layer of the longest run of the driven net" [tally $rows 4]
write_table $channel "by cause and first stage" [tally $rows {1 5}]
write_table $channel "port to slice pin with no top cell between, by class and cause" [tally $rows {6 3 1}]
write_table $channel "by class and first stage" [tally $rows {3 5}]

# wire per layer on the nets that counted buffers drive or are driven by
set buffered_nets {}
foreach name [dict keys $transparent] {
  set inst [$block findInst $name]
  foreach pin {A Y} {
    dict set buffered_nets [[[$inst findITerm $pin] getNet] getName] 1
  }
}
set per_layer {}
foreach net_name [dict keys $buffered_nets] {
  foreach {layer length} [lengths_of [$block findNet $net_name]] {
    dict set per_layer $layer [expr {[value_or_zero $per_layer $layer] + $length}]
  }
}
set all_layer {}
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set lengths [lengths_of $net]
  foreach {layer length} $lengths {
    dict set all_layer $layer [expr {[value_or_zero $all_layer $layer] + $length}]
  }
  lappend signal_nets [list [$net getName] [net_length $lengths]]
}
puts $channel "\nsignal wire per layer, um (nets at counted buffers, all signal nets)"
foreach layer [lsort [dict keys $all_layer]] {
  puts $channel [format "  %-4s %10.0f %10.0f" $layer [value_or_zero $per_layer $layer] [dict get $all_layer $layer]]
}

# longest signal nets
puts $channel "\nlongest signal nets: um, layers, fan-out, driver, sinks"
foreach entry [lrange [lsort -real -decreasing -index 1 $signal_nets] 0 29] {
  lassign $entry net_name length
  set net [$block findNet $net_name]
  lassign [net_driver $net] kind driver
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [$bterm getName]
    }
  }
  set shown [lrange $sinks 0 2]
  if {[llength $sinks] > 3} {
    lappend shown "..."
  }
  puts $channel [format "  %-28s %7.1f  %-32s %4d  %-36s %s" $net_name $length [format_layers [lengths_of $net]] \
    [llength $sinks] $driver [join $shown " "]]
}

# chains of more than three counted buffers from root to one end
set chains {}
dict for {key tree} $trees {
  foreach sink [dict get $tree sinks] {
    lassign $sink kind name term depth
    if {$depth > 3} {
      lappend chains [list [dict get $tree root_name] $name $depth [dict get $tree class]]
    }
  }
}
puts $channel "\nchains of more than three buffers: [llength $chains] ends"
write_table $channel "chains by class and length" [tally $chains {3 2}]
puts $channel "\nlongest chains: root, end, buffers, class"
foreach chain [lrange [lsort -integer -decreasing -index 2 $chains] 0 39] {
  puts $channel [format "  %-44s %-44s %3d  %s" {*}$chain]
}

# registers that drive a slice pin or a top port, and how far the pin is
proc location_of {kind term} {
  if {$kind eq "port"} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  list $x $y
}

# ends below a register through counted buffers and the inverters and buffers of synthesis
proc pin_ends {net depth} {
  global buffer_master
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list port [$bterm getName] $bterm $depth]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_transparent $inst] || ([regexp {^(INV|BUF)} $master] && [string match _* [$inst getName]])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ends {*}[pin_ends [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend ends [list pin [pin_name $iterm] $iterm $depth]
    }
  }
  return $ends
}

set distances {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set output_term [$inst findITerm QN]
  if {$output_term eq "NULL" || [$output_term getNet] eq "NULL"} {
    set output_term [$inst findITerm Q]
  }
  if {$output_term eq "NULL" || [$output_term getNet] eq "NULL"} {
    continue
  }
  lassign [location_of pin $output_term] x0 y0
  foreach sink [pin_ends [$output_term getNet] 0] {
    lassign $sink kind name term depth
    if {$kind eq "port" || [regexp $slice_pattern $name]} {
      lassign [location_of $kind $term] x1 y1
      set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      lappend distances [list [$inst getName] $name $distance $depth [end_class $kind $name]]
    }
  }
}
set bins {0 25 50 100 150 200 300 1000}
puts $channel "\nregisters to slice pins and top ports: [llength $distances] pairs, Manhattan um by class"
set binned {}
foreach pair $distances {
  set distance [lindex $pair 2]
  for {set index 1} {$index < [llength $bins]} {incr index} {
    if {$distance < [lindex $bins $index]} {
      break
    }
  }
  dict incr binned [list [lindex $pair 4] [format "%4d-%-4d" [lindex $bins [expr {$index - 1}]] [lindex $bins $index]]]
}
write_table $channel "register to pin distance" $binned
puts $channel "\nfarthest register to pin: register, pin, um, cells between"
foreach pair [lrange [lsort -real -decreasing -index 2 $distances] 0 29] {
  puts $channel [format "  %-56s %-28s %7.1f %3d" {*}[lrange $pair 0 3]]
}
close $channel

# every counted cell, for sorting by hand
set channel [open $output/cells.txt w]
puts $channel "name family size class layer first_stage route"
foreach row [lsort -index 0 $rows] {
  puts $channel [join $row " "]
}
close $channel
puts "top cells: [llength $rows] counted cells in [dict size $trees] trees, report in $output/report.txt"
exit

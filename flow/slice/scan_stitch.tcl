source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage $stage_gplace
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port at the root of a register's clock, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

proc new_buffer {name master_name x y input_net output_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# drops a driver whose output has nothing left to drive, and so on up its inputs
proc prune {inst} {
  set output [output_of $inst]
  if {$output ne "" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] > 1} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {$output ne "" && [$output getNet] ne "NULL"} {
    set dead [$output getNet]
    $output disconnect
    if {[llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {
      odb::dbNet_destroy $dead
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        prune [$iterm getInst]
      }
    }
  }
}

# scan flops by the clock at their root
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    require {$root ne ""} "scan flop [$inst getName] has no clock port at its root"
    dict lappend flops_by_clock $root $inst
  }
}
require {[dict size $flops_by_clock] > 0 && [dict size $flops_by_clock] <= $scan_chains} \
  "[dict size $flops_by_clock] clocks for $scan_chains chains"

# chains for each clock in proportion to its flops, one at least
set chain_counts {}
foreach {clock flops} $flops_by_clock {
  dict set chain_counts $clock 1
}
while {[tcl::mathop::+ {*}[dict values $chain_counts]] < $scan_chains} {
  set best ""
  foreach {clock flops} $flops_by_clock {
    set load [expr {[llength $flops] / double([dict get $chain_counts $clock])}]
    if {$best eq "" || $load > $best_load} {
      set best $clock
      set best_load $load
    }
  }
  dict incr chain_counts $best
}

# order: a snake over horizontal bands, cut into chains of equal length
set band [expr {round($scan_band_height * $dbu)}]
set chains {}
foreach {clock flops} $flops_by_clock {
  set keyed {}
  foreach flop $flops {
    lassign [location [$flop findITerm CLK]] x y
    set row [expr {$y / $band}]
    lappend keyed [list $flop $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
  set count [dict get $chain_counts $clock]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * [llength $ordered] / $count}]
    set last [expr {($k + 1) * [llength $ordered] / $count - 1}]
    lappend chains [list $clock [lrange $ordered $first $last]]
  }
}

# stitch: scan_in[k], SI to QN along the chain, then scan_out[k]
set record [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$index\]"]
  require {$scan_in ne "NULL" && $scan_out ne "NULL"} "no port $scan_in_port\[$index\] or $scan_out_port\[$index\]"

  set previous [$scan_in getNet]
  foreach flop $flops {
    set si [$flop findITerm SI]
    require {[$si getNet] eq "NULL"} "[$flop getName] is stitched already"
    $si connect $previous
    set previous [output_net $flop]
    puts $record "$index [$flop getName]"
  }

  # the port's constant, and the buffers behind it, give way to a buffer from the chain's end
  set out_net [$scan_out getNet]
  set loads [lmap iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
  if {[llength $loads] > 0} {
    set out_net [odb::dbNet_create $block scan_out_$index]
    $scan_out connect $out_net
  } else {
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      prune $driver
    }
  }
  lassign [location [[lindex $flops end] findITerm QN]] x y
  new_buffer scan_out_buffer_$index $scan_port_buffer $x $y $previous $out_net
  puts "chain $index: clock $clock, [llength $flops] flops, [[lindex $flops 0] getName] ... [[lindex $flops end] getName]"
  incr index
}
close $record
require {$index == $scan_chains} "$index chains stitched, $scan_chains wanted"

global_connect

save_stage $stage_stitch
exit

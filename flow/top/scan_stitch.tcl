source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage $stage_gplace

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# clock port behind a clock pin, through the clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || [[$driver getMTerm] getName] ne "GCLK"} {
      break
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no clock port"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock, each synchronizer's first stage together with its second so that it feeds only that stage
set second_stage {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $sync_first_stages {
    if {[string match $pattern $name]} {
      set partner [$block findInst [string map {.stage1$ .q$} $name]]
      if {$partner eq "NULL"} {
        error "synchronizer stage $name has no second stage"
      }
      dict set second_stage $name $partner
    }
  }
}
set paired {}
dict for {name partner} $second_stage {
  dict set paired [$partner getName] 1
}
set units {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $paired [$inst getName]]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage [$inst getName]]} {
    lappend members [dict get $second_stage [$inst getName]]
  }
  set clock [clock_root [$inst findITerm CLK]]
  foreach member $members {
    if {[clock_root [$member findITerm CLK]] ne $clock} {
      error "synchronizer [$inst getName] spans two clocks"
    }
  }
  dict lappend units $clock [list {*}[centre $inst] $members]
}
dict for {clock chains} $scan_chains {
  if {![dict exists $units $clock]} {
    error "no scan flops on clock $clock"
  }
}
dict for {clock list} $units {
  if {![dict exists $scan_chains $clock]} {
    error "[llength $list] scan flops on clock $clock, which has no chain"
  }
}

# each chain serves a band of the spine, from the east end west along the band's upper half and back along its lower half
proc chain_order {list count} {
  set sorted [lsort -integer -decreasing -index 1 $list]
  set per_chain [expr {int(ceil([llength $sorted] / double($count)))}]
  set orders {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $band] / 2}]
    set upper [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set lower [lsort -integer -increasing -index 0 [lrange $band $half end]]
    lappend orders [concat $upper $lower]
  }
  return $orders
}

set report {}
set scan_out_master [$db findMaster $scan_out_buffer]
dict for {clock chains} $scan_chains {
  foreach chain $chains order [chain_order [dict get $units $clock] [llength $chains]] {
    set flops {}
    foreach unit $order {
      lappend flops {*}[lindex $unit 2]
    }
    set previous [port_net "${scan_in_port}\[$chain\]"]
    foreach flop $flops {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        error "[$flop getName] is stitched twice"
      }
      $si connect $previous
      set previous [output_net $flop QN]
    }

    # the chain's end drives the port through a buffer in place of the tie cell
    set out_net [port_net "${scan_out_port}\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set driver [odb::dbInst_create $block $scan_out_master "scan_out_driver_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    lassign [centre [lindex $flops end]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend report [list $chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
}

# scan_en tree of leaf buffers over nearby loads and levels of buffers above them, each at the centre of its group
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

# buffers that the placer may have put on scan_en are taken out and their loads kept
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      error "scan_en passes an inverter, [$inst getName]"
    }
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[tree_loads $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set enable_net [port_net $scan_enable_port]
set enable_master [$db findMaster $scan_enable_buffer]
set loads {}
foreach iterm [tree_loads $enable_net] {
  $iterm connect $enable_net
  lappend loads [list {*}[centre [$iterm getInst]] $iterm]
}
set load_count [llength $loads]
set limit $scan_enable_leaf_fanout
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  incr level
  set next {}
  set index 0
  foreach group [split_groups $loads $limit] {
    set buffer [odb::dbInst_create $block $enable_master "scan_enable_tree_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_tree_${level}_$index"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      lassign $load load_x load_y iterm
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  foreach load $next {
    [lindex $load 2] connect $enable_net
  }
  set loads $next
  set limit $scan_enable_fanout
}
global_connect

puts "scan_en: $load_count loads, $buffers buffers in $level levels, [llength $loads] on the port"
puts [format "%-6s %-9s %6s  %-40s %s" chain clock flops first last]
foreach line $report {
  puts [format "%-6s %-9s %6s  %-40s %s" {*}$line]
}
set chains_file [open $build_dir/scan_chains.txt w]
foreach line $report {
  puts $chains_file [join $line \t]
}
close $chains_file

save_stage $stage_stitch
exit

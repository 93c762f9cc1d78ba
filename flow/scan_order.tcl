# scan chains in tree order
# The chains were cut by location before the tree stood. Each is ordered again by the net that clocks its
# flops, so that neighbours in a chain hang on one leaf buffer and their scan path sees no skew but that
# leaf's. Chains keep their flops, their ports and their length, and a synchronizer's first stage keeps
# its second stage behind it.

proc scan_flop {iterm} {
  expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}
}

# the chain's end, the input of the buffer that drives its scan-out port; the buffers that repair put
# between the last flop and that one are dropped with the other idle ones
proc chain_tail {index} {
  global scan_out_port
  set net [[[ord::get_db_block] findBTerm "$scan_out_port\[$index\]"] getNet]
  set driver [$net getFirstOutput]
  require {$driver ne "NULL"} "scan chain $index: [$net getName] has no driver"
  set inst [$driver getInst]
  require {[string match BUF* [[$inst getMaster] getName]]} "scan chain $index ends on [$inst getName], not on a buffer"
  return [$inst findITerm A]
}

# the chain's start: the scan-in port's net, or the output of the buffers in a row behind it
proc chain_head {index} {
  global scan_in_port
  set net [[[ord::get_db_block] findBTerm "$scan_in_port\[$index\]"] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# the next flop's SI or the chain's end, found from a flop's QN through the buffers and inverter pairs
# that repair put on the way
proc scan_successor {net tail} {
  set nets [list [list $net 0]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    lassign [lindex $nets $i] current inverted
    foreach iterm [$current getITerms] {
      if {!$inverted && $iterm eq $tail} {
        return $iterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {!$inverted && [scan_flop $iterm]} {
        return $iterm
      }
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        set sense [expr {[string match INV* $master] ? !$inverted : $inverted}]
        if {$output ne "NULL" && [list $output $sense] ni $nets} {
          lappend nets [list $output $sense]
        }
      }
    }
  }
  return ""
}

proc drop_idle_buffers {nets} {
  set block [ord::get_db_block]
  set dropped 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [llength [$net getITerms]] > 1} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dropped
    if {$input ne "NULL"} {
      incr dropped [drop_idle_buffers [list $input]]
    }
  }
  return $dropped
}

proc snake_key {box band} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2) / $band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

proc order_scan_chains {chains band_height {first_stages {}}} {
  global scan_in_port build_dir
  set block [ord::get_db_block]
  set band [expr {round($band_height * [$block getDbUnitsPerMicron])}]
  set record [open $build_dir/scan_chains.txt w]
  set touched {}
  set shared 0
  set total 0
  foreach index $chains {
    set head_net [chain_head $index]
    set tail [chain_tail $index]
    set next [scan_successor $head_net $tail]
    set flops {}
    while {$next ne "" && $next ne $tail} {
      lappend flops [$next getInst]
      set next [scan_successor [[[$next getInst] findITerm QN] getNet] $tail]
    }
    require {$next eq $tail && [llength $flops] > 0} "scan chain $index does not reach its scan-out port"

    # a synchronizer's two stages move as one
    set units {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set flop [lindex $flops $i]
      set unit [list $flop]
      foreach pattern $first_stages {
        if {[string match $pattern [$flop getName]]} {
          incr i
          require {$i < [llength $flops]} "scan chain $index ends on the synchronizer stage [$flop getName]"
          lappend unit [lindex $flops $i]
          break
        }
      }
      lappend units $unit
    }

    # leaves in a snake over their drivers, units in a snake within each leaf
    set leaves {}
    foreach unit $units {
      dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set leaf_keys {}
    dict for {net members} $leaves {
      set driver [$net getFirstOutput]
      set box [expr {$driver eq "NULL" ? [[lindex $members 0 0] getBBox] : [[$driver getInst] getBBox]}]
      lappend leaf_keys [list $net {*}[snake_key $box $band]]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $leaf_keys]] {
      set keyed [lmap unit [dict get $leaves [lindex $item 0]] { list $unit {*}[snake_key [[lindex $unit 0] getBBox] $band] }]
      foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend ordered {*}[lindex $entry 0]
      }
    }

    # stitch again
    foreach flop $flops {
      set si [$flop findITerm SI]
      lappend touched [$si getNet]
      $si disconnect
    }
    lappend touched [$tail getNet]
    $tail disconnect
    set previous $head_net
    set previous_leaf ""
    foreach flop $ordered {
      [$flop findITerm SI] connect $previous
      set leaf [[$flop findITerm CLK] getNet]
      if {$leaf eq $previous_leaf} {
        incr shared
      }
      set previous_leaf $leaf
      set previous [[$flop findITerm QN] getNet]
      puts $record "$index [$flop getName]"
    }
    $tail connect $previous
    incr total [expr {[llength $ordered] - 1}]
  }
  close $record
  set dropped [drop_idle_buffers [lsort -unique $touched]]
  puts [format "scan chains ordered by leaf: %d of %d neighbour pairs share a leaf, %d idle buffers dropped" \
    $shared $total $dropped]
}

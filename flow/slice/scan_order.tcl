# scan chains in tree order
# The chains were cut by location before the tree stood. Each is ordered again by the net that clocks its
# flops, so that neighbours in a chain hang on one leaf buffer and their scan path sees no skew but that
# leaf's. Chains keep their flops, their ports and their length.

proc scan_flop {iterm} {
  expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}
}

# the next flop's SI and the scan-out buffer's input, found from a flop's QN through the buffers and
# inverter pairs that repair put on the way
proc scan_successor {net} {
  set nets [list [list $net 0]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    lassign [lindex $nets $i] current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {!$inverted && ([scan_flop $iterm] || [string match scan_out_buffer* [$inst getName]])} {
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

proc order_scan_chains {} {
  global scan_in_port scan_chains scan_band_height build_dir
  set block [ord::get_db_block]
  set band [expr {round($scan_band_height * [$block getDbUnitsPerMicron])}]
  set record [open $build_dir/scan_chains.txt w]
  set touched {}
  set shared 0
  set total 0
  for {set index 0} {$index < $scan_chains} {incr index} {
    set head_net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set next [scan_successor $head_net]
    set flops {}
    while {$next ne "" && [scan_flop $next]} {
      lappend flops [$next getInst]
      set next [scan_successor [[[$next getInst] findITerm QN] getNet]]
    }
    require {$next ne "" && [llength $flops] > 0} "scan chain $index does not end on its scan-out buffer"
    set tail $next

    # leaves in a snake over their drivers, flops in a snake within each leaf
    set leaves {}
    foreach flop $flops {
      dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set leaf_keys {}
    dict for {net members} $leaves {
      set driver [$net getFirstOutput]
      set box [expr {$driver eq "NULL" ? [[lindex $members 0] getBBox] : [[$driver getInst] getBBox]}]
      lappend leaf_keys [list $net {*}[snake_key $box $band]]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $leaf_keys]] {
      set keyed [lmap flop [dict get $leaves [lindex $item 0]] { list $flop {*}[snake_key [$flop getBBox] $band] }]
      foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend ordered [lindex $entry 0]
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

source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage $stage_floorplan
set block [ord::get_db_block]
set scan_enable [$block findBTerm $scan_enable_port]
require {$scan_enable ne "NULL"} "no port $scan_enable_port"
set scan_enable_net [$scan_enable getNet]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

# the port that drives a net, through buffers
proc source_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set inputs [lmap term [$driver getITerms] {
          if {[$term isInputSignal]} { set term } else { continue }
        }]
        if {[llength $inputs] == 1 && [regexp {^BUF} [[$driver getMaster] getName]]} {
          set next [[lindex $inputs 0] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# SDFH has the pins of DFFHQN and SE and SI, and its QN also inverts SI, so each chain inverts at every flop
proc swap_flop {inst scan_master} {
  global scan_enable_net
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable_net
}

# scan twins
set swapped 0
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} {
    continue
  }
  if {[dict exists $scan_flop_map $base]} {
    swap_flop $inst [find_master [dict get $scan_flop_map $base]$flavour]
    incr swapped
  } elseif {[string match ICG* $base]} {
    set port [source_port [[$inst findITerm SE] getNet]]
    require {$port eq $scan_enable_port} "clock gate [$inst getName] has its test enable on '$port', not on $scan_enable_port"
    incr gates
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $base]} {
    error "[$inst getName] ($master_name) has no scan twin of the same pins"
  }
}
global_connect
puts "scan swap: $swapped flops, $gates clock gates on $scan_enable_port"

save_stage $stage_scan
exit

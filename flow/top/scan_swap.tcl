source [file join [file dirname [file normalize [info script]]] load.tcl]

open_stage $stage_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  error "port $scan_enable_port has no net"
}

# plain flops become scan flops under the same name, with scan_en on SE and SI open until stitching.
# The reset synchronizers' asynchronous flops have no scan twin and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $old_master]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $old_master]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
global_connect

set remaining [llength [get_cells -quiet -filter "ref_name =~ DFFHQN*"]]
puts "scan swap: $swapped flops swapped, $remaining plain flops left"
if {$swapped == 0 || $remaining > 0} {
  error "scan swap left $remaining plain flops after $swapped swaps"
}

save_stage $stage_scan
exit

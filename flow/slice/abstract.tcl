source [file join [file dirname [file normalize [info script]]] load.tcl]

# the views leave out the drivers at the pins, since the top's own cells drive them,
# and the flow's own margins, which sign-off does not apply
set corner $::env(SLICE_CORNER)
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
open_stage $stage_view_tree $corner 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
if {$corner ne "SS"} {
  exit
}

# abstract, opened around the pins as the routed slice's is
# The placed slice has no signal wires yet, so its supply wires are all the metal beside the pins.
set block [ord::get_db_block]
foreach net [$block getNets] {
  require {[$net getWire] eq "NULL"} "net [$net getName] is routed in the placed slice"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set wires $build_dir/reports/abstract_wires.txt
file mkdir [file dirname $wires]
set channel [open $wires w]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      puts $channel [format "%s %.4f %.4f %.4f %.4f" [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
    }
  }
}
close $channel

write_abstract_lef -bloat_occupied_layers $build_dir/${design}_whole.lef
exec python3 [file join $script_dir .. abstract_access.py] --lef $build_dir/${design}_whole.lef --tech-lef $tech_lef \
  --shapes $wires --out $build_dir/$design.lef >@ stdout
exit

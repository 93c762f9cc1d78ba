source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

proc corner_liberty {corner} {
  global platform_dir flavours macro_masters
  set folder $platform_dir/lib/NLDM
  set files {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    lappend files $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the memory macros have one typical view, used at every corner
  foreach master $macro_masters {
    lappend files $folder/$master.lib
  }
  return $files
}

proc read_physical {} {
  global platform_dir tech_lef flavours macro_masters
  read_lef $tech_lef
  foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

proc read_timing {corner} {
  foreach file [corner_liberty $corner] {
    read_liberty $file
  }
}

proc read_constraints {{flow_margins 1}} {
  global sdc_file platform_dir dont_use flow_derate_cells flow_derate script_dir
  read_sdc $sdc_file
  source [file join $script_dir .. rc_layers.tcl]
  set_dont_use $dont_use
  if {!$flow_margins} {
    return
  }

  # scan flops and clock gates get the macros' 10% in the flow only, as margin for the swap and the tree
  foreach pattern $flow_derate_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] == 0} {
      error "no library cell matches $pattern"
    }
    set_timing_derate -early -cell_delay [expr {1.0 - $flow_derate}] $cells
    set_timing_derate -late -cell_delay [expr {1.0 + $flow_derate}] $cells
  }
}

proc set_layers {} {
  global min_routing_layer max_routing_layer min_clock_layer layer_adjustment
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
}

proc open_stage {stage {corner SS} {flow_margins 1}} {
  global build_dir
  read_timing $corner
  read_db $build_dir/$stage.odb
  read_constraints $flow_margins
  set_layers
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error $message
  }
}

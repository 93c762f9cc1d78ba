source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $::env(PNR_HOOKS)
set_thread_count $threads

proc read_physical {} {
  global platform_dir tech_lef flavours memory_masters slice_lef
  read_lef $tech_lef
  foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $memory_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_lef $slice_lef
}

# placement is timed and repaired at the slow corner only
proc read_timing {} {
  global platform_dir flavours memory_masters slice_lib
  set folder $platform_dir/lib/NLDM
  foreach flavour $flavours {
    set vt ${flavour}VT
    read_liberty $folder/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $folder/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $folder/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $folder/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $folder/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  # the memories have one typical view, used at every corner
  foreach master $memory_masters {
    read_liberty $folder/$master.lib
  }
  read_liberty $slice_lib
}

proc read_constraints {} {
  global sdc_file platform_dir dont_use flow_derate_cells flow_derate power_layer_resistance script_dir
  set ::env(SIGNOFF_MODE) func
  read_sdc $sdc_file
  source [file join $script_dir .. rc_layers.tcl]
  foreach {layer resistance} $power_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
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

  set_dont_use $dont_use
}

proc set_layers {} {
  global min_routing_layer max_routing_layer min_clock_layer layer_adjustment
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
}

proc open_stage {stage} {
  global build_dir
  read_timing
  read_db $build_dir/$stage.odb
  read_constraints
  set_layers
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

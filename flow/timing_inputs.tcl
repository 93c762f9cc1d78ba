# OpenSTA alone names its message filter otherwise; the router's timer has suppress_message
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}

set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set signoff_dir $::env(CHECK_SIGNOFF)
set estimate_dir $::env(CHECK_ESTIMATES)
set check_stage $::env(CHECK_STAGE)
set layouts [dict create ule_slice $::env(CHECK_SLICE_LAYOUT) ule_top $::env(CHECK_TOP_LAYOUT)]
set sdc_files [dict create ule_slice $::env(CHECK_SLICE_SDC) ule_top $::env(CHECK_TOP_SDC)]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set macro_masters {fakeregfile_64x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32}
# cells without timing that the layout adds, which link as empty boxes
set physical_masters {TAPCELL_* FILLER* DECAP*}

proc require_file {path what} {
  if {![file exists $path]} {
    error "no $what at $path"
  }
}

# libraries
proc corner_liberty {corner} {
  global platform_dir macro_masters
  set folder $platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the memories have one typical view, used at every corner
  foreach master $macro_masters {
    lappend files $folder/$master.lib
  }
  foreach file $files {
    require_file $file "$corner Liberty"
  }
  return $files
}

# a sign-off run counts only where its copy of the DEF is the layout's own
proc signoff_run {level corner} {
  global signoff_dir layouts
  set def [dict get $layouts $level]/final.def
  if {![file exists $def]} {
    return ""
  }
  set runs {}
  foreach run [glob -nocomplain -type d $signoff_dir/${level}*] {
    set copy $run/layout/final.def
    if {![file exists $copy] || [file size $copy] != [file size $def]} continue
    if {[catch {exec cmp -s $copy $def}]} continue
    if {![file exists $run/layout/final.v] || ![file exists $run/parasitics/$corner.spef]} continue
    lappend runs [list [file mtime $run/parasitics/$corner.spef] $run]
  }
  if {![llength $runs]} {
    return ""
  }
  lindex [lsort -integer -index 0 -decreasing $runs] 0 1
}

# netlist and parasitics of a level; where they came from is kept for the summary
set input_origins {}
proc level_sources {level corner} {
  global layouts estimate_dir check_stage input_origins
  set layout [dict get $layouts $level]
  set run [signoff_run $level $corner]
  if {$run ne ""} {
    set sources [list $run/layout/final.v $run/parasitics/$corner.spef \
      "$level: sign-off extraction of $layout/final.def ($run/parasitics/$corner.spef)"]
  } elseif {[file exists $layout/final.v] && [file exists $layout/final.spef]} {
    set sources [list $layout/final.v $layout/final.spef \
      "$level: the layout flow's own extraction ($layout/final.spef), since no sign-off run has extracted this layout"]
  } elseif {$check_stage eq "final"} {
    error "$level has no routed netlist and $corner parasitics: neither a sign-off run of $layout/final.def nor $layout/final.v with final.spef"
  } else {
    set stem $estimate_dir/$level
    require_file $stem.spef "estimated parasitics of $level"
    require_file $stem.v "netlist of $level"
    set channel [open $stem.source]
    set origin [string trim [read $channel]]
    close $channel
    set sources [list $stem.v $stem.spef "$level: NOT FINAL, $origin"]
  }
  lappend input_origins [lindex $sources 2]
  puts [lindex $sources 2]
  return $sources
}

proc read_libraries {corner} {
  suppress_message STA 1212
  foreach file [corner_liberty $corner] {
    read_liberty $file
  }
}

# every leaf cell has a timing model, apart from taps and fill
proc check_links {} {
  global physical_masters
  set boxes {}
  foreach cell [get_cells -hier *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
    set master [get_property $cell ref_name]
    set physical 0
    foreach pattern $physical_masters {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    if {!$physical} {
      dict incr boxes $master
    }
  }
  if {[dict size $boxes]} {
    error "cells without a timing model, which would drop their paths: $boxes"
  }
}

# nets with loads but no parasitics, apart from tie cells' nets, which carry a constant
proc unannotated_nets {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found } $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        error "report_parasitic_annotation names $name, which is neither a pin nor a port"
      }
      set net [get_nets -quiet $name]
    } else {
      if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} continue
    # a net that leaves its module has its loads on the far side of the hierarchical pin
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 \
      && [llength [get_pins -quiet -of_objects $net -filter "is_hierarchical == 1"]] == 0 \
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
    lappend missing [get_full_name $net]
  }
  return $missing
}

proc read_level_sdc {level mode corner} {
  global sdc_files
  set sdc [dict get $sdc_files $level]
  require_file $sdc "constraints of $level"
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(TIMING_VIEW) 0
  # port budgets count from the built tree's mean arrival, as at sign-off
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# the four slices linked into the top, each with the slice's own parasitics
proc load_flat {corner mode} {
  global slices
  read_libraries $corner
  lassign [level_sources ule_slice $corner] slice_netlist slice_spef
  lassign [level_sources ule_top $corner] top_netlist top_spef
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design ule_top
  check_links
  read_spef $top_spef
  foreach slice $slices {
    if {[get_cells -quiet $slice] eq ""} {
      error "the top has no instance $slice"
    }
    read_spef -path $slice $slice_spef
  }
  read_level_sdc ule_top $mode $corner
}

proc load_slice {corner mode} {
  read_libraries $corner
  lassign [level_sources ule_slice $corner] netlist spef
  read_verilog $netlist
  link_design ule_slice
  check_links
  read_spef $spef
  read_level_sdc ule_slice $mode $corner
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

# estimated parasitics of a level's latest database, while it has no routed one
if {[info exists ::env(CHECK_ESTIMATE_DB)]} {
  set database $::env(CHECK_ESTIMATE_DB)
  set stem $::env(CHECK_ESTIMATE_STEM)
  require_file $database "database"
  read_libraries SS
  read_db $database
  source [file join $flow_dir rc_layers.tcl]
  if {[string match 9_* [file tail $database]]} {
    source [file join $flow_dir rc_extraction.tcl]
    prepare_extraction
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $stem.spef
    set method "extracted from the detailed routes"
  } else {
    estimate_parasitics -placement -spef_file $stem.spef
    set method "parasitics estimated from the placement, not routed"
  }
  write_verilog $stem.v
  write_lines $stem.source [list "[file tail $database], $method"]
  exit
}

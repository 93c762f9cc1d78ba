set rc_dir [file dirname [file normalize [info script]]]

# extraction
set extraction_rules $platform_dir/rcx_patterns.rules
# Cut resistances in ohms, as the sign-off command sets them for ASAP7 before it extracts. The kit's
# technology LEF gives V1 to V8 the same values but V9 none, which the router would guess from the cut's size.
set cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
# the rules file holds a single model, and the corner is defined on it as sign-off defines its own
set extraction_model 0

proc prepare_extraction {} {
  global cut_resistance extraction_model
  set tech [ord::get_db_tech]
  foreach {name ohms} $cut_resistance {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      error "no cut layer $name in the technology"
    }
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index $extraction_model rules
}

# The router's own extraction reads about 13% more capacitance per net than sign-off's on the same layout,
# rules and cut resistances (Parasitic Correlation), so the parasitics that leave a level are extracted by
# OpenROAD from the saved DEF, as sign-off extracts them. OpenROAD cannot open the router's database.
proc extract_handoff {load_script def spef} {
  global rc_dir threads
  foreach file [list $load_script $def] {
    if {![file exists $file]} {
      error "hand-off extraction: no file $file"
    }
  }
  file delete $spef
  set ::env(RC_LOAD_SCRIPT) $load_script
  set ::env(RC_HANDOFF_DEF) $def
  set ::env(RC_HANDOFF_SPEF) $spef
  exec openroad -no_init -no_splash -threads $threads -exit [file join $rc_dir rc_handoff.tcl] >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "hand-off extraction wrote no $spef"
  }
}

if {[catch {
  source $::env(RC_LOAD_SCRIPT)
  source [file join [file dirname [file normalize [info script]]] rc_extraction.tcl]
  read_physical
  read_def $::env(RC_HANDOFF_DEF)
  prepare_extraction
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $::env(RC_HANDOFF_SPEF)
} message]} {
  puts "Error: hand-off extraction: $message"
  exit 1
}

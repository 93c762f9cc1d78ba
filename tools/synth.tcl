set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set SIGNOFF_MODE func

# libraries, cells first: the first file sets the units
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# registers as written, so that the rtl and equivalence checks pair them by name
set_design_rules -same_polarity -keep_macros

# the CRC is written one bit at a time, which otherwise stays a chain of 256 XOR gates
set_design_rules -rebuild parities
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

# sources
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
foreach folder $::env(SYNTH_INCLUDES) {
  read_rtl -include $folder
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages -removed $out/removed.tsv

report_results > $out/results.txt
report_checks -path_count 40 -digits 1 > $out/paths.txt
report_checks -path_count 400 -format end -digits 1 > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v

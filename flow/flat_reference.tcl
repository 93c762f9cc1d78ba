# One output's path in the flat design (func), with the full clock of its budget's reference
# register. The constraints count the port budgets from the register that the sign-off helper
# takes at the loaded design's mean clock arrival, so the same inputs read by two timers can give
# different references; make flat-reference runs this session in each, for a setup path at SS and
# a hold path at FF.
source [file join [file dirname [file normalize [info script]]] timing_inputs.tcl]

set port $::env(FLAT_REFERENCE_PORT)
set corner $::env(FLAT_REFERENCE_CORNER)
set side $::env(FLAT_REFERENCE_SIDE)
if {$side ni {max min}} {
  error "flat reference: FLAT_REFERENCE_SIDE is $side, not max or min"
}
load_flat $corner func
if {[get_ports -quiet $port] eq ""} {
  error "flat reference: no port $port in the flat design"
}
report_checks -path_delay $side -to [get_ports $port] -format full_clock_expanded -digits 1

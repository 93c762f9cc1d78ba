set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "ule_slice.sdc: SIGNOFF_MODE is $mode, not func or shift" }
set shift [expr {$mode eq "shift"}]

# core clock
create_clock -name clk -period [expr {$shift ? 10000 : 1000}] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clock-path transition, which both trees meet at SS
set_max_transition 60 -clock_path [get_clocks clk]

# test mode
# scan_en selects the scan data of every flop and opens every clock gate, so it is held for the whole mode
set_case_analysis $shift [get_ports scan_en]

# drivers and loads
# the timing views of the slice are written without drivers, since the top's own cells drive these pins
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine edge, where the top takes 700 ps of the crossing and the slice keeps flops at the pins
set spine_inputs [get_ports -filter "direction == input" {req_* rsp_credit cfg_* rst_n}]
set spine_outputs [get_ports -filter "direction == output" {req_credit rsp_* cmt_* sts_*}]
set spine_budget [expr {$shift ? 3000 : 700}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# DRAM-controller port on the outer edge
set dram_inputs [get_ports -filter "direction == input" dram_*]
set dram_outputs [get_ports -filter "direction == output" dram_*]
set dram_budget [expr {$shift ? 3000 : 450}]
set_input_delay {*}$outside -max $dram_budget $dram_inputs
set_input_delay {*}$outside -min 0 $dram_inputs
set_output_delay {*}$outside -max $dram_budget $dram_outputs
set_output_delay {*}$outside -min 0 $dram_outputs

# scan ports, shifted at 100 MHz
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
if {!$shift} {
  # scan_in is held at 0 outside shifting, and the chain heads ignore it then anyway, so no path starts there
  set_case_analysis 0 [get_ports scan_in*]
  # the last flop of each chain feeds scan_out for the tester alone, which strobes it only while shifting
  set_false_path -to $scan_outputs
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memory macros have a typical view only, so their arcs get 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

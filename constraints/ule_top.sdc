set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "ule_top.sdc: SIGNOFF_MODE is $mode, not func or shift" }
set shift [expr {$mode eq "shift"}]

# core clock
create_clock -name clk -period [expr {$shift ? 10000 : 1000}] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# clock-path transition, which both trees meet at SS
set_max_transition 60 -clock_path [get_clocks {clk pclk}]

# test mode
# scan_en selects the scan data of every flop and opens every clock gate, so it is held for the whole mode
set_case_analysis $shift [get_ports scan_en]
# test_mode bypasses the reset synchronizers while shifting and is tied off in functional use
set_case_analysis $shift [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# host interface on the west edge
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set host_budget [expr {$shift ? 3000 : 650}]
set_input_delay {*}$core -max $host_budget $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max $host_budget $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# DRAM-controller ports beyond each slice's outer edge
set dram_inputs [get_ports -filter "direction == input" dram*]
set dram_outputs [get_ports -filter "direction == output" dram*]
set dram_budget [expr {$shift ? 3000 : 450}]
set_input_delay {*}$core -max $dram_budget $dram_inputs
set_input_delay {*}$core -min 0 $dram_inputs
set_output_delay {*}$core -max $dram_budget $dram_outputs
set_output_delay {*}$core -min 0 $dram_outputs

# APB on the east edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan ports, shifted at 100 MHz
# chain 39 holds the pclk registers, so its ports are timed against pclk
set scan_outputs [get_ports scan_out*]
set pclk_scan_in [get_ports {scan_in[39]}]
set pclk_scan_out [get_ports {scan_out[39]}]
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 3000 $pclk_scan_in
set_input_delay {*}$apb -min 0 $pclk_scan_in
set_output_delay {*}$apb -max 3000 $pclk_scan_out
set_output_delay {*}$apb -min 0 $pclk_scan_out
if {!$shift} {
  # scan_in is held at 0 outside shifting, and the chain heads ignore it then anyway, so no path starts there
  set_case_analysis 0 [get_ports scan_in*]
  # the last flop of each chain feeds scan_out for the tester alone, which strobes it only while shifting
  set_false_path -to $scan_outputs
}

# asynchronous resets
set resets [get_ports {rst_n apb_presetn}]
# both resets are asserted at any time and released through two-flop synchronizers, so only a bound on the wire applies
set_max_delay -ignore_clock_latency 1000 -from $resets
# no clock launches the resets, so they have no hold relation to any register
set_false_path -hold -from $resets

# APB to core crossing
# the request and acknowledge cross through two-flop synchronizers and the data they qualify is held, so each path is bound to one core cycle
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
# the clocks are asynchronous, so hold has no meaning from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# read data and the acknowledge travel back the same way
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
# hold has no meaning from clk back to pclk either
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memory macros have a typical view only, so their arcs get 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

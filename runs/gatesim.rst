Gate simulation of the placed slice
===================================

The sign-off command's gate simulation check passes every run of the slice
bench on the synthesized netlist and fails every run, from every start, on
the placed netlist (``6_place``) and on the routed one. The equivalence
check of the placed netlist against the RTL and the command's own equiv and
rtl checks of the routed netlist all pass, so the failure was traced before
anything was changed.

======================================================= ================== ==========
Netlist and simulation                                  Runs               Result
======================================================= ================== ==========
Synthesized, the command's Verilator build              11 x 4 starts      pass
Placed and routed, the command's Verilator build        11 x 4 starts      fail
The command's own flattened placed file, the simulator  11, random start   pass
Routed flattened file, the simulator                    11, random start   pass
Placed file, scan-flop model written as a mux, Verilator 11 x 4 starts     pass
======================================================= ================== ==========

The first register to differ is ``egress_credit``, one cycle late at
133 ns of the reset run. The command writes the SDFH cell's next state from
its Liberty function, which reads D twice, so Verilator keeps the gate in
front of a pin flop (the registered reset ANDed with ``rsp_credit``) as a
net of its own and computes it under the clock trigger after the flops have
sampled. The bench writes the slice's inputs from processes that land after
that region, so 143 pin flops (valid, reserve, credits, enables, ring
configuration) capture one cycle late while the data pins capture on time.
Under standard Verilog scheduling the same file passes, and with the scan
flop written as a mux Verilator passes too.

The layout and the RTL are therefore left as they are. The item stands in
``signoff/pending`` as a fault of the command, and the runs of the same
file under the team's simulator stand in for it. The bench's pin driving is
being moved to the falling edge so that both simulators schedule it alike;
until that lands, power and IR drop, which need the workload to pass on the
final netlist, are not measured.

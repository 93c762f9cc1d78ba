Gate simulation of the placed slice
===================================

The sign-off command's gate simulation check passed every run of the slice
bench on the synthesized netlist and failed every run, from every start, on
the placed netlist (``6_place``) and on the routed one, although the
equivalence check of the placed netlist against the RTL and the command's
own equiv and rtl checks of the routed netlist all passed.

======================================================== ============= ======
Netlist and simulation                                   Runs          Result
======================================================== ============= ======
Synthesized, the command's Verilator build               11 x 4 starts pass
Placed and routed, the command's Verilator build         11 x 4 starts fail
The command's own flattened placed file, the simulator   11            pass
Placed file, scan-flop model written as a mux, Verilator 11 x 4 starts pass
Placed, bench driving its pins at the falling edge       11 x 4 starts pass
Routed, bench driving its pins at the falling edge       11 x 4 starts pass
======================================================== ============= ======

The first register to differ was ``egress_credit``, one cycle late at
133 ns of the reset run. The scan-flop model reads D twice, so Verilator
keeps the gate in front of a pin flop (the registered reset ANDed with
``rsp_credit``) as a net of its own and evaluates it under the clock's
trigger. The bench wrote several input pins with non-blocking assignments
from class methods, which Verilator runs after that point, so 143 pin flops
(valid, reserve, credits, enables, ring configuration) captured one cycle
late while the data pins captured on time. Under standard scheduling the
same file passed.

The bench now drives every input pin of the slice from module-level code at
the falling edge, away from the edge that the slice samples. With that
change the command's gate simulation passes all 22 items on the placed and
on the routed netlist (the last two rows above, run with ``--only gatesim``
on the layout of the time), and in the slice's fourth whole run
(signoff-slice-4 in ``runs.csv``). Neither the layout nor the RTL was
changed for it.

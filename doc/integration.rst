Lumby-ULE integration notes
===========================

``ule_top`` is handed to chip integration as a hard block with its four
``ule_slice`` instances inside. It sits between the CXL transaction layer on
its west edge and the four DDR5 channel controllers on its north and south
edges, with the APB register bus and the scan ports on its east edge. Ports,
registers and their outcomes are given in the Lumby-ULE interface
specification. The design, floorplan and budgets are given in the Lumby-ULE
design plan.

Hand-off views
--------------

The Makefile's hand-off target builds every view from a clean checkout under
``build/handoff/``, one folder for each level (``ule_top`` and
``ule_slice``).

========== ================================================================================
View       Contents
========== ================================================================================
GDS        ``ule_top`` with the four slices merged in, and the slice on its own
LEF        Abstract of each level: size, pins, routing and power layers, obstructions
Liberty    Timing of each level at SS and FF, for the ``func`` mode
Netlist    Verilog after routing, with scan chains and clock gates
SPEF       Parasitics of each level at each corner
SDC        Constraints of each level, one file for each mode (``func``, ``shift``)
========== ================================================================================

The SRAM macros have typical-only views, so timing through them is an
estimate, and so is every Liberty figure that rests on them. No view contains
the withdrawn ``fakeram7_64x256``.

Clocks and resets
-----------------

============== ====== ========================================================================
Pin            Edge   Requirement
============== ====== ========================================================================
clk            west   1.0 GHz, running through every reset
apb_pclk       east   100 MHz, asynchronous to ``clk``, running through every reset
rst_n          west   Asserted asynchronously, low for at least 128 ``clk`` cycles
apb_presetn    east   Asserted asynchronously, low for at least 4 ``apb_pclk`` cycles
test_mode      east   0 in functional operation, 1 bypasses the reset synchronizers
scan_en        east   0 in functional operation, 1 to shift
============== ====== ========================================================================

Both resets are synchronized inside the block, and either may be asserted
alone. After ``rst_n`` is released, ``host_req_ready`` stays 0 for 256 cycles
while the transaction table is cleared. The slices accept traffic only after
their filter sweep and ``dram_init_done``, so the first requests taken wait
in the top.

DRAM controller
---------------

Each channel's controller must meet these obligations.

- It keeps the order of requests to one address, so a read returns every
  earlier write to that address and the later of two writes persists.
- It returns each request's tag unchanged with its read data or
  acknowledgement.
- It takes no back-pressure on read data and acknowledgements, and returns
  the two beats of a read in order, not interleaved with another read's.
- It takes the one to three beats of a write on successive transfers.
- It acknowledges a write only when the whole write is persistent in the
  power-fail-protected domain.
- It resets its port with ``rst_n``, discarding partial bursts and every
  response owed, and raises ``dram_init_done`` only when it has done so.

The throughput figures hold while reads return and writes are acknowledged
within 64 cycles. The DRAM pins have 450 ps of the cycle outside the block,
in and out, with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. The top's
``dram0_`` and ``dram1_`` pins are on the north edge and ``dram2_`` and
``dram3_`` on the south edge, each in line with its slice.

Host and software
-----------------

The host interface has 650 ps of the cycle outside the block, in and out, and
APB 4 ns. The host and its software must keep these rules.

- Two open transactions never write the same line.
- No transaction writes the lines of a transaction whose commit failed until
  software has undone that transaction's records and retired them.
- Ring base, size and enable change only while no transaction is open, and
  the ring holds at least 64 beats while logging is enabled.
- No tail, nor its persistent copy, passes a transaction's marker until every
  ring's tail has passed that transaction's records.
- The run number is kept in persistent memory. After a power failure,
  software recovers with logging off, then increments the run number, writes
  it to ``RUN`` and enables logging.

The recovery procedure is given in the interface specification (Recovery).

Power
-----

The block's power pins are on M9, over a grid on M7 to M9 that reaches the
slices' M6 pins. Signals route on M1 to M7, and M8 and M9 carry power only,
so no chip signal is routed over the block. Static IR drop is at most 3% per
rail from the block's power pins to every cell, of which 1% is inside a slice
and 2% in the top. The chip's grid above the pins
is outside that budget. The analysis takes 1.5 mW per ``fakeregfile_64x64``,
4 mW per ``fakeram_256x128``, 3 mW per ``fakeram_256x64`` and 2 mW per
``fakeram7_256x32``, with logic power from the sustained workload's activity.

Scan
----

The block has 40 scan chains, all on its east edge (``scan_in[39:0]``,
``scan_out[39:0]``). Chains 0 to 31 are the slices' (chain ``8n+k`` is chain
``k`` of ``u_slice<n>``), chains 32 to 38 hold the top's ``clk`` registers and
chain 39 its ``apb_pclk`` registers. To shift, ``scan_en`` and ``test_mode``
are held at 1 and both clocks run at up to 100 MHz. The scan pins have 3 ns
of the cycle outside the block in shift. The chain lengths are in the scan
report of the build.

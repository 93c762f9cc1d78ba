Slice clock tree and routing runs
=================================

These runs take the placed ``ule_slice`` from ``6_place.odb`` through the
clock tree, global and detailed routing, fill, the merged stream and the
hand-off views. The stages are ``7_cts``, ``8_groute``, ``9_route`` and
``final`` under ``build/ule_slice/``, each written as a database and a DEF,
with the stream in ``final.gds`` and the views in ``views/``. Every stage
opens the previous stage's database in a fresh session of the router.

Timing in the flow is that of the sign-off: the ``func`` and ``shift``
modes of the slice constraints, each at SS and FF, with the 5% derates and
10% on the memories. The flow's own 10% on scan flops and clock gates, which
placement keeps as margin for the tree, is dropped from the tree on. Repair
aims at 15 ps of setup slack after the tree, 5 ps after routing, and 10 ps of
hold slack everywhere, which covers the 4 to 6 ps by which flat timing at the
top reads a block's hold worse than the block alone.

Clock tree
----------

The tree is built at SS with a skew bound of 25 ps and a slew aim of 60 ps
at the register pins, which keeps the clock-pin slew at TT well under its
limit. Its wires are estimated on M5, where they are routed. The 56 clock
gates are kept and balanced against the free branches.

The tree builder would put the nine memories on a tree of their own, so
their 17 clock pins are taken off the clock net before the tree and hung
on the register tree after it. A memory clock pin is 25 fF, about fifty
flop clock pins, so it cannot simply join a register leaf. Each memory gets
a buffer of its own next to the nearest register leaf, fed from the leaf's
net, its input or the net above, and sized from BUFx4f to BUFx24. The
pair of feed and cell whose SS arrival lies nearest the registers' mean is
kept, among those that meet the slew aim.

=========================================== ============== ==================== =======================
Memory clock pins                            Memory arrival Clock slew at memory Hold buffers after tree
=========================================== ============== ==================== =======================
On the nearest register leaf                 +90 ps         not measured         10,288
Own buffer, cell of the leaf                 +85 ps         not measured         8,770
Own buffer sized by arrival alone            within 10 ps   93 ps at TT          7,621
Own buffer sized by arrival within slew aim  within 18 ps   38 ps at TT          7,677
=========================================== ============== ==================== =======================

Arrivals are at SS against the registers' mean. The first three tries ran
on the placement before layout 1 (below), the last on layout 1. The first
try put 125 ps on one leaf buffer, and the second left the memories up to 85 ps late. In
the third, the smallest buffers (BUFx4f) came nearest the mean but broke
the 60 ps clock-pin slew at TT on 12 memory pins, which the final views
showed. The slew bound now picks BUFx16f or BUFx24 for every memory.

After the tree
~~~~~~~~~~~~~~

Layout 1 is the placement of the first netlist, layout 2 that of the
netlist after it, with input buffers and the ``shift`` mode in the repair
(see Sign-off). Slacks are in ps, from the flow's estimates on placed wires.

====================================== ============ ============
Figure                                 Layout 1     Layout 2
====================================== ============ ============
Sinks                                  11,721       11,899
Tree buffers                           802          684
Insertion at SS (tree builder)         342 to 353   306 to 319
Skew (tree builder)                    11.1         12.7
Largest register clock-pin slew, SS    57.9         59.3
Setup WNS / TNS at SS before repair    -5.6 / -5.6  0 / 0
Hold WNS at SS / FF before repair      -62 / -41    -75 / -43
Setup worst slack at SS after repair   +30.6        +19.5
Hold worst slack at SS / FF            +11.8 / +9.9 +21.4 / +10.0
Setup / hold TNS at SS and FF          0 / 0        0 / 0
Hold buffers                           7,677        6,822
Utilization after repair               53%          54%
====================================== ============ ============

Most hold buffers sit on scan paths (3,062 on ``SI`` pins in a count on
layout 1), on inputs straight into flops (about 1,000 ``D`` pins) and in
chains behind those. The input and scan paths start at the reference
register of the port budgets, so the 5% early and late derates on the
300 ps tree come on top of the real skew with no common path to credit.
The memory write pins need about 45 ps each at FF, as planned.

Global route
------------

Signals route on M2 to M6, clock trunks on M4 to M6, with the placement's
25% adjustment on every layer. Detailed routing waits unless setup at SS is
better than -50 ps and hold better than -8 ps at global route.

========= =========== ========== ======= =========
Layer     Capacity    Demand     Usage   Overflow
========= =========== ========== ======= =========
M2        421,957     62,877     14.9%   0
M3        654,891     228,862    35.0%   0
M4        488,533     131,991    27.0%   0
M5        536,030     173,410    32.4%   0
M6        344,903     87,796     25.5%   1
Total     2,446,314   684,936    28.0%   1
========= =========== ========== ======= =========

That is layout 2 after the repair at global route; layout 1 read the same
within a point. The one edge over its adjusted capacity on M6 still has free
tracks, and no part of the die is above full. The tightest spot, at
(84.4, 78.7) um between the hold-buffer memories, is 100% of what detailed
routing can fill. The total route is 495 mm.

The repair on the global routes added 1,082 hold buffers on layout 2 (2,351
on layout 1) and left setup at +25.0 ps at SS and hold at +10.0 ps at FF.

Detailed route
--------------

On layout 2, detailed routing starts at 2,798 markers and reaches none in
the sixth pass. The repair on extracted wires then added 929 hold buffers in its
first round and 3 in its second, each routed again without a marker. The
final checks of the router find no marker, no wiring fault and no antenna
violation (the kit has no antenna rules).

================================ ============ ============
Figure (extracted, ps)           Layout 1     Layout 2
================================ ============ ============
Router markers                   0            0
Setup worst slack at SS          +23.5        +32.1
Setup TNS at SS                  0            0
Hold worst slack at SS / FF      +24.8 / +10.5 +24.5 / +10.1
Hold worst slack, shift, SS      not timed    +23.1
Wire                             396 mm       390 mm
Fill cells                       307,768      310,490
================================ ============ ============

Views
-----

The views are written from ``final.odb`` and ``final.spef``, one corner a
session, from the constraints without the input drivers (``TIMING_VIEW``).

======== ======================== ===================== =====================
Corner   Clock pins (with memory) Clock-pin slew, worst Mean register arrival
======== ======================== ===================== =====================
SS       11,925                   58.5 ps               253.0 ps
TT       11,925                   38.3 ps               184.1 ps
FF       11,925                   30.8 ps               144.7 ps
======== ======================== ===================== =====================

The views lack the clock port's driver, so their arrivals are about 30 ps
under those that the flow and the sign-off read with it.

Sign-off
--------

A first whole run on layout 1 was ended from outside after 62 minutes,
before its timing, routing and deck groups printed, and left no report. Its
completed lines, and those of a run of the layout and timing groups alone on
the same layout, were:

=========== ====== ==================================================================
Check       Result Items that failed, with figures
=========== ====== ==================================================================
structure   FAIL   7 constant outputs not listed (``dram_req_tag[7]``, ``sts_entries[0:3]``
                   and 2 more)
power       ERROR  the workload's netlist compile was stopped at 3,745 s
ir          ERROR  the same compile
electrical  FAIL   ``port_buffers``: 142 inputs meet logic with no buffer
                   (``cfg_enable``, ``cfg_ring_base[*]`` and more)
slack       OPEN   hold in ``shift``: -65.5 ps at SS, -51.5 at TT, -42.6 at FF,
                   ``scan_in[0]`` to ``u_control.sts_overflow_count[6]`` ``SI``,
                   7 endpoints
routing     PASS   0 router markers, 396 mm of wire
drc         PASS   45 of 225 windows, 0 markers beyond the stock rules (20,114 stock)
clocks      PASS   latency 288 ps at SS, skew 41.6 ps, port skew 32.2 ps,
                   clock-pin slew 39.0 ps at TT
=========== ====== ==================================================================

Equivalence, RTL, crossings, LVS, grid, placement, size, design, macros,
corners, parasitics, sdc, constrained and exceptions passed. Setup slack was
+34.1 ps at SS, and hold in ``func`` +25.2 ps at SS and +9.4 ps at FF.

The scan inputs are false paths in ``func`` and were timed in no repair
scene, so their hold in ``shift`` was never mended. The repair now times both
modes, each at SS and FF. The 142 inputs fed gates directly; every input that
reaches anything but a flop or a buffer now gets a ``BUFx2`` at its pin
before the tree (144 on layout 2). The clock and ``scan_en``, which is held
constant in each mode, are left out.

Open points
-----------

The activity run behind power and IR compiles the whole final netlist with
the testbench, and on the shared machine that compile ran past the tool's
time-out. The hold buffers (about 8,800 on layout 2, 0.8 um2 each on average)
are more than the plan's estimate for the memories alone, because the scan
chains and the input paths need them too. The flow's router reports no
marker, but the sign-off checker must still confirm each new routing.

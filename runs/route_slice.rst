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

The tree is built at SS under a clock-path transition limit of 60 ps, which
keeps the clock-pin slew at TT well under its own limit of 60 ps. Its wires
are estimated on M5, where they are routed. The 56 clock gates are kept and
balanced against the free branches. Layouts 1 and 2 also bounded the tree's
skew at 25 ps with an option that OpenROAD lacks; layout 3 builds the tree
with OpenROAD's commands alone and came out at 19 ps.

The tree builder would put the nine memories on a tree of their own, so
their 17 clock pins are taken off the clock net before the tree and hung
on the register tree after it. A memory clock pin is 25 fF, about fifty
flop clock pins, so it cannot simply join a register leaf. Each memory gets
a buffer of its own next to the nearest register leaf, fed from the leaf's
net, its input or the net above, and sized from BUFx4f to BUFx24. The
pair of feed and cell whose SS arrival lies nearest the registers' mean is
kept, among those that meet the slew aim.

=========================================== ============== ==================== =======================
Memory clock pins                           Memory arrival Clock slew at memory Hold buffers after tree
=========================================== ============== ==================== =======================
On the nearest register leaf                +90 ps         not measured         10,288
Own buffer, cell of the leaf                +85 ps         not measured         8,770
Own buffer sized by arrival alone           within 10 ps   93 ps at TT          7,621
Own buffer sized by arrival within slew aim within 18 ps   38 ps at TT          7,677
=========================================== ============== ==================== =======================

Arrivals are at SS against the registers' mean. The first three tries ran
on the placement before layout 1 (below), the last on layout 1. The first
try put 125 ps on one leaf buffer, and the second left the memories up to
85 ps late. In the third, the smallest buffers (BUFx4f) came nearest the
mean but broke the 60 ps clock-pin slew at TT on 12 memory pins, which the
final views showed. The slew bound now picks BUFx16f or BUFx24 for every memory.

After the tree
~~~~~~~~~~~~~~

Layout 1 is the placement of the first netlist, and layout 2 that of the
netlist after it, with input buffers and the ``shift`` mode in the repair
(see Sign-off). Layout 3 is layout 2's placement again, with the tree as
above, the repair after detailed routing done by OpenROAD's commands
(extraction, repair, incremental global route and detailed route) and the
scan-enable tree repaired for slew (see Sign-off). Slacks are in ps, from
the flow's estimates on placed wires.

==================================== ============ ============= =============
Figure                               Layout 1     Layout 2      Layout 3
==================================== ============ ============= =============
Sinks                                11,721       11,899        11,899
Tree buffers                         802          684           524
Insertion at SS (tree builder)       342 to 353   306 to 319    299 to 318
Skew (tree builder)                  11.1         12.7          19.0
Largest register clock-pin slew, SS  57.9         59.3          46.3
Setup WNS at SS before repair        -5.6         0             0
Hold WNS at SS / FF before repair    -62 / -41    -75 / -43     -76 / -50
Setup worst slack at SS after repair +30.6        +19.5         +40.3
Hold worst slack at SS / FF          +11.8 / +9.9 +21.4 / +10.0 +19.7 / +10.0
Setup / hold TNS at SS and FF        0 / 0        0 / 0         0 / 0
Hold buffers                         7,677        6,822         6,982
Utilization after repair             53%          54%           54%
==================================== ============ ============= =============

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

===== ========= ======= ===== ==========
Layer Capacity  Demand  Usage Edges over
===== ========= ======= ===== ==========
M2    422,003   62,727  14.9% 0
M3    654,891   228,047 34.8% 0
M4    488,533   132,408 27.1% 0
M5    536,030   172,793 32.2% 0
M6    344,903   87,021  25.2% 0
Total 2,446,360 682,996 27.9% 0
===== ========= ======= ===== ==========

That is layout 3 after the repair at global route; layouts 1 and 2 read the
same within a point, with one or two edges over their adjusted capacity on
M6 that still had free tracks. No part of the die is above full. The
tightest spot, at (100.3, 83.2) um over the fourth hold-buffer memory, is
98% of what detailed routing can fill. The total route is 495 mm.

The repair on the global routes added 1,271 hold buffers on layout 3 (1,082
on layout 2, 2,351 on layout 1) and left setup at +26.8 ps at SS and hold at
+10.0 ps at FF.

Detailed route
--------------

On layout 3, detailed routing starts at 2,832 markers and reaches none in
the sixth pass. Timing on the extracted wires then read +31.0 ps of setup at
SS and +8.6 ps of hold at FF. The repair added 913 hold buffers, and the
changed nets were routed again from 36 markers to none in the third pass.
Layouts 1 and 2 repaired and routed again in the same way, in two rounds,
with a command of the router's own. No antenna violation is found (the kit
has no antenna rules).

================================ ============= ============= =============
Figure (extracted, ps)           Layout 1      Layout 2      Layout 3
================================ ============= ============= =============
Router markers                   0             0             0
Setup worst slack at SS          +23.5         +32.1         +32.4
Setup TNS at SS                  0             0             0
Hold worst slack at SS / FF      +24.8 / +10.5 +24.5 / +10.1 +30.3 / +12.4
Hold worst slack, shift, SS / FF not timed     +23.1 / +10.1 +30.3 / +12.4
Wire                             396 mm        390 mm        391 mm
Fill cells                       307,768       310,490       309,764
================================ ============= ============= =============

Views
-----

The views are written from ``final.odb`` and ``final.spef``, one corner a
session, from the constraints without the input drivers (``TIMING_VIEW``).
Figures are those of layout 3.

====== ========================== ===================== =====================
Corner Clock pins (with memories) Clock-pin slew, worst Mean register arrival
====== ========================== ===================== =====================
SS     11,925                     56.1 ps               272.3 ps
TT     11,925                     37.5 ps               194.3 ps
FF     11,925                     31.6 ps               150.6 ps
====== ========================== ===================== =====================

The views lack the clock port's driver, so their mean arrival at SS lies
11 ps under the 283 ps that the flow reads with it (30 ps on layout 2).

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

The scan inputs are false paths in ``func`` and were timed in no repair
scene, so their hold in ``shift`` was never mended. The repair now times both
modes, each at SS and FF. The 142 inputs fed gates directly; every input that
reaches anything but a flop or a buffer now gets a ``BUFx2`` at its pin
before the tree (144 on layout 2). The clock and ``scan_en``, which is held
constant in each mode, are left out.

The whole run on layout 2 took 35 minutes and 6.2 GB and ended in
``SIGNOFF FAIL``, with 23 checks passed:

=========== ====== ==================================================================
Check       Result Items that failed, with figures
=========== ====== ==================================================================
gatesim     FAIL   11 of 22: every test fails on the final netlist from all four
                   starts (for example ``collisions``: read answer for TID 120 with
                   no read outstanding, cycle 634), and passes on the synthesized one
power       ERROR  the workload fails on the final netlist (slice not quiet after
                   20,000 cycles)
ir          ERROR  the same workload
slack       FAIL   ``pending/*``: nothing fails under the pending row
                   ``ule_slice:slack``, which must be removed
mutants     FAIL   76.7% caught (at least 85%), 23 of 30
record      ERROR  ``runs/signoff.csv`` has no row for ``ule_slice``
=========== ====== ==================================================================

Placement, grid, routing, LVS, DRC, macros, clocks, electrical, corners,
parasitics, sdc, constrained, exceptions, equivalence with the synthesized
netlist, the RTL proof, crossings, structure, bench, coverage and goals passed.

The gate-level failure was not made by these stages. The same tests failed
in the same cycles on the netlists of ``3_scan``, ``5_stitch``, ``6_place``
and ``7_cts``, and all 22 passed on that of ``2_floorplan``, so it came with
the swap to scan flops, while equivalence and the RTL proof passed. In the
``3_scan`` netlist as the sign-off simulates it, the result changed with the
form in which the scan flops were written (it passed with ``SE ? SI : D``
and failed with the sign-off's sum of products, which equals it while
``scan_en`` is 0). That is the mark of a race between the bench and the
flops, and the bench then drove its inputs at the clock edge. With the bench
now driving them at the falling edge, the failure is gone.

The first whole run on layout 3 ended in ``SIGNOFF FAIL`` with 25 checks
passed, power and IR among them (76.2 mW):

=========== ====== ==================================================================
Check       Result Items that failed, with figures
=========== ====== ==================================================================
electrical  FAIL   slew at SS in both modes: 7 pins over 320 ps, worst
                   ``rebuffer311/A`` at 350 ps, all on the ``scan_en`` tree
gatesim     FAIL   from seed 2 on both the synthesized and the final netlist (and
                   seed 3 on the final one): acknowledgement of tag 76 with no write
                   outstanding, in cycle 1
mutants     OPEN   76.7% caught (at least 85%), on the pending list
record      ERROR  ``runs/signoff.csv`` has no row for ``ule_slice``
=========== ====== ==================================================================

The flow never saw those slews: ``scan_en`` is held constant in each mode, so
the timer gives its nets no transition, and repair passed them by. With the
case analysis lifted the flow read 361 ps on the same pin. The scan-enable
tree is now repaired with the case analysis lifted and a 20% margin, after
the repair on the tree and again after detailed routing, and the flow then
reads at most 254 ps on it.

The whole run on layout 3 as it now stands took 30 minutes and 7.6 GB and
ended in ``SIGNOFF OPEN``: 27 checks passed, and only ``mutants`` (76.7% of
the bench's mutants caught, at least 85%) and ``record`` (no row yet in
``runs/signoff.csv``) failed, both on the pending list.

=================================== ========================== ==========================
Figure                              Layout 2                   Layout 3
=================================== ========================== ==========================
Setup slack (func), SS / TT / FF    +40.4 / +116.4 / +154.1 ps +32.6 / +107.9 / +149.7 ps
Hold slack (func), SS / TT / FF     +24.8 / +16.3 / +8.9 ps    +30.0 / +20.5 / +12.1 ps
Hold slack (shift), SS / FF         +24.8 / +8.9 ps            +30.0 / +12.1 ps
Clock latency at SS                 281 ps                     282 ps
Clock skew                          25.3 ps                    25.0 ps
Port skew                           not read                   16.2 ps
Clock-pin slew at TT                36.7 ps                    35.0 ps
Power (workload)                    not run                    76.3 mW
Static IR drop                      not run                    0.82% (5.8 mV)
Cell area (no fill, taps or macros) 7,965 um2                  7,985 um2
Utilization                         54.3%                      54.4%
Router markers                      0                          0
DRC markers beyond the stock rules  0                          0 (45 of 225 windows)
=================================== ========================== ==========================

Open points
-----------

The hold buffers (about 9,200 on layout 3) are more than the plan's estimate
for the memories alone, because the scan chains and the input paths need them
too. The deck covered 45 of the die's 225 windows. Antenna rules are not
checked, since the kit has none. The memories have no layout in the
platform, so the stream holds them as empty cells.

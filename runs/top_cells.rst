Top-level cell count
====================

The routed ``ule_top`` holds 41,141 placed cells, of which 21,340 are logic.
The rest are taps (3,490), the slices and memories (6), the clock tree (670),
clock gates (23) and 19,108 cells that placement, repair and hold fixing put
in: 3,769 port buffers, 11,850 repair cells and 3,489 hold buffers.
``make top-cells`` sorts these 19,108 cells of ``build/ule_top/final.odb`` by
cause, net class, routing layer and the stage at which each first appeared,
and writes ``build/checks/top_cells/report.txt`` and a line per cell in
``cells.txt``. It stops on a missing database or name list, and on any buffer
whose name belongs to no known family. Both stops were seen once: a copy of
the database with one buffer renamed ``mystery_buffer1`` and a database path
that does not exist each ended the target with an error.

Causes
------

Each inserted cell carries the prefix of the step that made it. The meaning
of each prefix was read off the repair summaries in the stage logs and the
comparison of stage databases by name.

============ ========================================================= =======
Prefix       Step that asked for it                                    Cells
============ ========================================================= =======
input        ``buffer_ports`` on inputs (placement)                      1,815
output       ``buffer_ports`` on outputs (placement)                     1,954
rebuffer     buffering kept from timing-driven global placement,         4,055
             and ``repair_timing -setup``
load_slew    ``repair_design``: slew, capacitance, fan-out and the       7,129
             edge rule for nets into or over the slices
wire         ``repair_design``: long wires                                 220
max_length   ``repair_design``: long wires past the length cap              16
remap        ``repair_timing -setup``: rebuilt logic (not buffers)         430
hold         ``repair_timing -hold``                                     3,489
============ ========================================================= =======

The prefix does not tell slew, capacitance and fan-out apart. The repair's
summaries after global routing do: one slew violation, 354 long wires and
5,363 nets into or over the slices that the repair held to need sharper edges,
for 6,180 buffers in 6,020 nets. At placement the same step found 386 slew
violations, 1,064 long wires and 145 such block nets, for 1,439 buffers.

Nearly all ``rebuffer`` cells (3,960) are already in ``4_gplace.odb``. The
timing-driven iterations of global placement ran with their repairs kept
(not virtual) and added 11.5% to the cell area. Placement's own
``repair_timing`` then removed 2,218 buffers and added 110.

By stage of first appearance:

=========== ======== ======== ======== ======== ======== ======== ======== ========
Stage          input   output   rebuf.  load_s.     wire    remap     hold    total
=========== ======== ======== ======== ======== ======== ======== ======== ========
4_gplace           0        0    3,960        0        0        0        0    3,960
6_place        1,815    1,954       49    1,118       14      254        0    5,204
7_cts              0        0        0        3        2       58      100      163
7_shift            0        0        0        0        0        0      819      819
8_groute           0        0       46    6,007      216      118    2,386    8,773
9_shift            0        0        0        1        4        0      184      189
=========== ======== ======== ======== ======== ======== ======== ======== ========

The ``wire`` column holds ``max_length`` (13 at placement, 3 after global
routing). Nothing first appeared in ``5_stitch``, ``9_route`` or ``final``.

Net classes
-----------

Each buffer is traced up through buffers of these families to the root
driver, and down to its ends (top ports, slice pins, top cells). The class
comes from the root and the ends below that buffer, in the order scan, reset,
DRAM, request, response, APB, host. A flop's scan input makes a buffer a scan
one only when nothing else hangs below it. Remapped logic takes the class of
the ends of its output net.

========== ====== ====== ========= ======= ===== ====== ======= =======
Class      input  output rebuffer  load_s. wire  remap   hold    total
========== ====== ====== ========= ======= ===== ====== ======= =======
request        0      0     1,974    2,884    0      0       0   4,858
response       0      0       778    2,264  197      0      10   3,249
DRAM       1,100  1,356         0        0    8      0      12   2,476
host         628    524         3      113    0    123   1,453   2,844
APB           45     34       424      681    0      0       0   1,184
scan          41     40        36       73   15      0       5     210
reset          1      0         6        5    0      0       0      12
other          0      0       834    1,125    0    307   2,009   4,275
========== ====== ====== ========= ======= ===== ====== ======= =======

Request is the broadcast from the spine to the slices' ``req_*`` and
``rsp_credit`` pins. Response is the slices' ``rsp_*``, ``req_credit`` and
``cmt_*`` outputs into the top. APB includes the slices' ``cfg_*`` and
``sts_*`` pins. The load_slew column includes the 16 ``max_length`` cells.
Other is top logic that reaches no port or slice pin, and holds most hold
buffers between the top's own registers.

All 2,476 DRAM cells and 182 scan cells sit on nets that join a die pin to a
slice pin with no top cell between them.

Layers
------

A cell is counted on the layer that carries the longest part of the net it
drives.

======= ======= ==================== ====================
Layer    Cells   Wire at these       All signal wire
                 buffers (um)        (um)
======= ======= ==================== ====================
M2       4,291            98,944              118,038
M3       6,421           118,140              154,842
M4       3,087           139,644              160,322
M5       2,329           133,730              146,167
M6       1,931            96,334              104,166
M7       1,049            63,492               66,513
======= ======= ==================== ====================

More than half of the counted cells (10,712) drive nets that run mostly on
M2 and M3. Global routing used 7.8% of M7, against 37.1% of M6 and 33.8%
of M4. The first global routes overflowed by 74,861 tracks on 15,480 gcell
edges, and 54 tracks were left after seven extra passes. After the repair's
6,180 buffers, 209 tracks overflowed (M6 99, M2 54, M4 52), with the tightest
gcell at (76.4, 259.9) um at 104%, next to ``u_slice0``'s pins.

Longest nets and chains
-----------------------

The 30 longest signal nets are 108 to 129 um long. Of these, 19 reach
request or configuration pins of the slices, most of them the same pin of a
north and a south slice (``u_slice0`` and ``u_slice2``, or ``u_slice1`` and
``u_slice3``), mostly on M5 to M7. A few from the report:

========= ====== ================================ ====== ======================================
Net        um    Layers (um)                      Loads  Driver and ends
========= ====== ================================ ====== ======================================
net4390   128.8  M4 9, M5 97, M7 11, others 12        3  rebuffer4390 to ``req_data[477]`` of
                                                         slices 0 and 2
net8328   121.3  M4 14, M5 45, M6 62                  4  input8328 (``rst_n``) to the reset
                                                         synchronizers
net1993   110.7  M7 108                               2  rebuffer1993 to ``req_addr[0]`` of
                                                         slices 0 and 2
net1679   110.0  M5 89, M7 16                         2  rebuffer1679 to ``cfg_run[15]`` of
                                                         slices 0 and 2
========= ====== ================================ ====== ======================================

There are 4,872 ends that sit more than three buffers below their root:

========= ===== ===== ===== ===== ===== ===== ===== ======
Class        4     5     6     7     8     9    10   total
========= ===== ===== ===== ===== ===== ===== ===== ======
request    252   387   359   181    36     8     1   1,224
response   794   520   226    72     8     4     0   1,624
other      836   300    28     0     0     0     0   1,164
host       301     2     0     0     0     0     0     303
scan       143   112    63    69    30    40    14     471
APB         65    14     4     0     0     0     0      83
reset        3     0     0     0     0     0     0       3
========= ===== ===== ===== ===== ===== ===== ===== ======

The longest are a spine gate to ``u_slice3/req_addr[18]`` through 10
buffers, ``u_slice1/rsp_data[255]`` to the four egress line registers through
9, and ``u_ingress.read_pointer`` to its read multiplexers through 10. The
buffers are mostly the smallest: ``load_slew`` is 4,806 BUFx2 and 1,969
BUFx3, ``rebuffer`` 1,936 BUFx2 and 1,786 BUFx3.

Registers and their pins
------------------------

Of 3,108 register-to-pin pairs (through inverters and buffers), 1,247 of the
request pairs are 150 to 300 um apart. Each spine register drives the same
pin of a north and a south slice, so the far slice is always a slice height
plus the spine away. The farthest is ``u_spine.req_be[7]`` to
``u_slice3/req_be[7]``, 263.8 um through 7 cells.

========== ===== ====== ======= ======= ======= =======
Class       <25  25-50  50-100  100-150 150-200 200-300
========== ===== ====== ======= ======= ======= =======
request     398    176     507     256     633     614
APB         191     68       6     146      93      17
========== ===== ====== ======= ======= ======= =======

Findings and changes
--------------------

The findings below were made on release 1.0's top. The cell counts are
those of the cells that each change targets, so they are upper bounds on
what it saves. What was done about each, and what it gave, is in Release
1.1 below.

1. After global routing, the repair buffered 6,020 nets although it found one
   slew violation and 354 long wires. The rest were nets into or over the
   slices that its edge rule for hardened blocks asked to sharpen, which is
   the repair's own rule and not a limit that the repair found broken. These
   are 6,007 ``load_slew`` and 213 ``wire`` cells, mostly on request and
   response nets, and the overflow rose from 54 to 209 tracks over that
   repair session. The change is to turn that rule off at the top and keep
   the repair to the limits (6,220 cells).
2. Timing-driven global placement kept its repairs, 3,960 ``rebuffer`` cells
   of mostly BUFx2 and BUFx3 on request, response and APB nets, which
   placement's repair then partly took out again. The change is to keep
   those iterations virtual and let ``repair_design`` buffer after
   ``buffer_ports`` (3,960 cells, some of which will come back).
3. Every DRAM port buffer (2,456) sits on a net from a die pin straight to a
   slice pin across the 4.32 um band, with no top logic. The change is to
   leave the DRAM ports out of ``buffer_ports`` and check the slew at the
   slice pin from the port's driving cell (2,476 cells with the hold and
   wire cells on those nets).
4. Request nets are broadcast from one spine register to a north and a south
   slice, up to 264 um, through chains of up to 10 small buffers. A register
   copy for each slice row, placed at that row's pin edge, or one sized
   driver on M6 or M7, would replace most of the 4,858 request cells.
5. Response nets fan out from each slice pin to four egress line registers
   through chains of up to 9 buffers (3,249 cells). One sized driver per pin
   into the egress lines, placed at the slice edge, would replace the chains.
6. Long nets are priced during placement at one averaged RC for all signal
   layers, close to M2 and M3, while M7 stays 92% empty. Assigning the spine's
   broadcast and response nets to M6 and M7, and pricing them there, would
   shorten the chains of items 4 and 5.
7. Hold takes 3,489 buffers: 819 in shift mode before routing, 2,386 after
   global routing, and 1,453 of them in the host class, whose ports have a
   minimum delay of 0 against a register clock that arrives about 360 ps
   late at SS.
   This was not traced further. The host ports' hold budget and the skew
   between the clock gates' subtrees should be checked before any change.

Open points
-----------

* The prefix of a repair buffer names its step, not the limit that it
  mended, so the split between slew, capacitance and fan-out comes from the
  step's summary and not from each cell.
* A buffer shared by several classes goes to the first class in the order
  above, so a few trees are counted under scan or DRAM that also feed other
  logic.
* Register-to-pin distances are Manhattan distances between pin centres,
  not routed lengths.
* The classification of hold buffers on a flop output that feeds both logic
  and a scan input is "other".
* The savings in the findings are estimates. The counts of Release 1.1
  are measured.

Release 1.1
-----------

The changes below were made at the cause. The counts are ``make
cell-count`` and ``make top-cells`` on release 1.1's top (commit 1b42b02,
make-signoff-3; the same counts were first read on a development build whose
``final.def`` is byte for byte the release's).

1. The router's rule for nets into and over hardened blocks is off at the
   top (``repair_limits_only`` in ``tools/pnr_hooks.tcl``), so its repairs
   buffer for the limits of the constraints and for timing alone. After
   global routing ``repair_design`` now adds 83 buffers, not 6,180.
2. Timing-driven global placement weights nets but keeps none of its
   buffers (``-keep_resize_below_overflow 0``). Placement's repairs then
   buffer what the limits and timing ask for. ``rebuffer`` cells fell from
   4,055 to 2,315.
3. The DRAM ports keep their buffers. Taking them out saved 2,520 cells
   (run top-13), but the sign-off command's electrical check wants a buffer
   or pad at every port whose net meets logic, and 1,433 DRAM inputs failed
   it. Without the output buffers the slices' DRAM outputs missed hold at the
   top's output budget, which took 2,772 hold cells (run top-14). The port
   buffers are now RVT ``BUFx2`` (they were SLVT ``BUFx3``), because the
   inputs' hold needs their delay, and they keep their cells while hold is
   repaired, since hold repair had turned some into ``HB1xp67`` delay cells
   that drove long wires with slews over 150 ps.
4. The request chains were not rebuilt in the RTL, which stays frozen. With
   the fitted wire values (Parasitic correlation) and the repairs of items 1
   and 2, the request class holds 1,643 cells (4,858 before).
5. The response chains were not rebuilt either. With the same wire values
   and repairs, the response class holds 615 cells (3,249 before).
6. No per-net layer assignment was made. The fitted values price M5 to M7
   at their own resistance, and the cells that drive nets mostly on M2 and
   M3 fell from 10,712 to 7,190.
7. Hold: the scan chains are ordered by clock leaf after the tree, as in the
   slice, and hold is repaired to the plan's margin of 7 ps set as extra hold
   uncertainty, with the router's own padding of narrow ends turned off
   (``doc/plan.rst``, Hold margin). Hold cells fell from 3,489 to 2,688:
   2,130 in ``shift`` on the tree, 504 in ``func`` on the global routes and
   54 that first appear in the tree stage's database. The host class keeps 1,475 of them, for
   its inputs' budget of 0 ps after the mean clock arrival.

================ =========== ===========
Kind             Release 1.0 Release 1.1
================ =========== ===========
Logic            21,340      21,791
Repair buffers   11,850      5,008
Port buffers     3,769       3,770
Hold cells       3,489       2,688
Clock tree       670         619
Clock gates      23          23
Placed, taps and 41,141      33,899
blocks aside
================ =========== ===========

Logic counts every cell that no step of the layout named, so it holds the
synthesized cells (21,510 by synthesis's own count, which now reads the
slice's view with the outline as its area), the scan-enable tree and the
cells that timing repair rebuilt. ``make cell-count`` fails when the top
places more than 34,000 cells, taps and blocks aside; on release 1.0's
layout it failed with 41,141. Release 1.1 is within it by 101 cells.

The slice's layout changed only through the fitted wire values, the hand-off
extraction and its clock tree (memory feeds and skew bound). It places
43,013 cells, taps and macros aside (42,701 in release 1.0): 3,510 hold
cells (3,400), 4,239 repair buffers (3,322) and 726 clock-tree cells (745),
at 51.8% utilization (plan 53%).

Release 1.2
-----------

``make cell-count`` and ``make top-cells`` on release 1.2's top (commit
3764cf2, make-signoff-7). No change of this release was aimed at the cell
count.

================ =========== =========== ===========
Kind             Release 1.0 Release 1.1 Release 1.2
================ =========== =========== ===========
Logic            21,340      21,791      21,067
Repair buffers   11,850      5,008       4,806
Port buffers     3,769       3,770       3,766
Hold cells       3,489       2,688       1,575
Clock tree       670         619         594
Clock gates      23          23          23
Placed, taps and 41,141      33,899      31,831
blocks aside
================ =========== =========== ===========

The 10,147 cells that ``make top-cells`` sorts, by cause and the stage at
which each first appeared:

=========== ======== ======== ======== ======== ======== ======== ========
Stage          input   output   rebuf.  load_s.    remap     hold    total
=========== ======== ======== ======== ======== ======== ======== ========
6_place        1,812    1,954    1,236    2,494      516        0    8,015
7_cts              0        0      145       72       33       29      279
7_shift            0        0        0       39        0    1,224    1,266
8_groute           0        0      192       73        0      322      587
=========== ======== ======== ======== ======== ======== ======== ========

The six ``wire`` cells (three in ``6_place``, three in ``7_shift``) are
left out of the table's columns and counted in its totals. The 39
``load_slew`` cells of ``7_shift`` come from the slew repair that the shift
stage runs before its hold repair since commit 066ccc6. By class: host 2,865 (1,353 of them hold
cells), DRAM 2,463, other 2,076, request 1,645, response 483, APB 431, scan
178, reset 6. Of 211 ends more than three buffers below their root, none is
more than four below (release 1.0: 4,872 ends, up to ten).

The slice is release 1.2's (make-signoff-6 and make-signoff-7 route it
alike): 42,887 cells, taps and macros aside, with 3,212 hold cells, 3,817
repair buffers, 826 port buffers and 682 clock-tree cells, at 51.9%
utilization.

Slice placement runs
====================

These runs take ``ule_slice`` from its synthesized netlist through the
floorplan, the scan swap, a first global placement, scan stitching, and an
incremental global placement with repair and detailed placement
(``make place-slice``). Timing is the slow corner (SS, 0.63 V, 100 C) in the
``func`` mode, with ideal clocks, the 5% derates of the constraints, 10% on
the memories and, in the flow only, 10% on scan flops and clock gates. The
memories have a typical view only, so every figure that rests on them is an
estimate. Each stage runs with four threads, and the whole chain takes about
half a minute.

Outline
-------

The outline was derived from the first synthesis (36,120 cells, 11,721
flops, 9,104 um2 with 3,277 um2 of macros).

======================================================= ==========
Item                                                    Area (um2)
======================================================= ==========
Cells of the synthesized netlist                        5,827
Scan flops, 11,721 x (0.3645 - 0.2916)                  854
Taps and end caps, about 2,000 x 0.029                  58
Clock tree, repair and macro hold buffers, 15% of 6,681 1,002
Cells at the end of the layout                          7,741
Macros, 16.72 x 84 + 8 x 8.36 x 28                      3,277
Total                                                   11,018
======================================================= ==========

At 53% this needs 20,789 um2 of core. The core is 334 sites of 0.432 um by
67 blocks of eight rows (2.16 um), so 144.288 x 144.72 um (20,881 um2,
52.8% at the end), inside a 2.16 um margin that holds the pins. The die is
148.608 x 149.04 um. The first run used 146.016 x 146.88 um, taken from an
earlier netlist of 37,900 cells, and placed at 48.5% once the netlist had
shrunk, which the floorplan check failed. Placed, before the tree and the
hold buffers, the slice now stands at 49.7%.

Floorplan
---------

In the slice's own frame the DRAM port is on the north edge and the spine on
the south edge. Every macro pin lies on the west edge of its LEF (M4), so a
macro faces west in R0 and east in MY.

================== ====== ============================================================
Macro              Facing Place
================== ====== ============================================================
Filter             West   Flush with the east and south core edges, beside the scoreboard
Hold buffer, 4     West   A row from the west core edge, 58.32 um up, each slice behind
                          a 17.28 um channel of its own for its read register
Staging buffer, 4  In     Two pairs 99.36 um up, each pair facing a shared 17.28 um
                          channel, the pairs back to back, centred west of the filter
================== ====== ============================================================

Rows are cut 1.08 um around each macro, and a soft blockage of 4.32 um runs
along every pin edge outside that halo, which the global placer keeps out of
and the repairs may fill. That strip holds about five BUFx2 for each of the
142 inputs of a 64x64 slice. No row beside a macro is shorter than 14 um.
Taps are TAPCELL_ASAP7_75t_R at 25 um, also used as end caps.

The pins lie on M5 at the die edge, on evenly spaced tracks at least two
apart. The south edge holds, from west to east, ``req_``, ``rsp_``,
``cmt_``, ``cfg_``, ``sts_`` and the scan ports (``scan_en``, ``scan_in``,
``scan_out``), each bus in ascending bit order. ``rst_n`` and ``clk`` stand
in the middle of the south edge between two free slots on each side, where
the top's tree enters from the spine. The north edge holds the ``dram_``
ports. The grid has rails on M1 and M2, straps on M5 (0.12 um at 5.4 um) and
M6 (0.288 um at 5.4 um), and M5 straps at 2.16 um over the macros, joined to
their M4 rails. The M6 straps are the block's supply pins. Signals route on
M2 to M6.

Scan
----

After the floorplan every DFFHQNx1 to x3 becomes the SDFH of the same size
and threshold, with SE on ``scan_en``. The 56 clock gates already take their
SE from ``scan_en``. After the first global placement the flops are ordered
along a snake over bands of eight rows and cut into eight chains of equal
length, ``scan_in[k]`` to ``scan_out[k]``. The slice has one clock, so no
chain mixes clocks, and it holds no synchronizer. The constant behind each
``scan_out`` gives way to a BUFx4 from the chain's last QN. SDFH has QN only,
so each chain inverts at every flop. The first global placement's own repair
builds the ``scan_en`` tree (widest net 55 pins in the last run). The order
of every chain is written to ``build/ule_slice/scan_chains.txt``.

Macro arrangement
-----------------

The first full-size run placed the hold buffer like the staging buffer, as
two pairs facing shared channels. It met timing, but the floorplan check
found slices 0 and 2 facing their pins away from their logic: the drivers and
loads of their pins lay 2,162 um and 4,824 um from the pin edge in sum, and
would have lain 1,948 um and 4,260 um from the opposite edge. The write data
comes from the input buffer, which spreads west and south, so an east-facing
slice draws it across itself. Three arrangements were placed on one netlist
and one outline with four placement seeds each.

================================ ===================== ============== ===============
Arrangement                      WNS by seed (ps)      Mean WNS (ps)  Orientation faults
================================ ===================== ============== ===============
Both buffers in facing pairs     38.0, 40.2, 48.1, 56.6 45.7           4 of 4 seeds
Both buffers facing west         71.4, 54.2, 32.0, 31.3 47.2           1 of 4 seeds
Hold west, staging in pairs      50.9, 52.0, 44.4, 46.3 48.4           none
================================ ===================== ============== ===============

Timing is the same within the seeds' spread, so the arrangement was chosen by
its orientation and its spread: the hold buffer faces west with a channel for
each slice, and the staging buffer keeps its pairs. The same seeds showed
``scan_en`` nets of up to 96 pins, so the check's limit is 128, which catches
a missing tree rather than grading the tree, whose leaves the repair sizes by
slew and load.

Timing
------

========================================= ========= ========= ======== ============
Run                                       WNS (ps)  TNS (ps)  Placed   Note
========================================= ========= ========= ======== ============
37,900 cells, 146.0 um, hold in pairs     +49.0     0         50%      2 orientation faults
36,120 cells, 146.0 um, hold in pairs     +38.0     0         50.5%    2 orientation faults
36,120 cells, 146.0 um, hold west         +50.9     0         50.5%    passes
36,120 cells, 144.3 um, hold west         +46.3     0         49.7%    passes, current
========================================= ========= ========= ======== ============

After the first global placement the slack reads -147 ps (TNS -3.5 ns)
before repair. The repair at the slow corner resized 3,508 cells (2,357 of
them to another threshold), added 16 buffers for slew and 22 for hold, and
left no limit broken. SLVT cells are 3.9% of the placed netlist.

The worst paths at the slow corner, one for each register group:

======== ===== ================================= =================================
Slack    Cells Start                             End
======== ===== ================================= =================================
46.3 ps  23    ``u_ring.head[0]``                ``u_ring.free[23]``
79.9 ps  23    ``u_filter.u_ram.u_macro``        ``u_ring.pending[14]``
80.3 ps  22    ``u_commit.open_group[1]``        ``u_ring.reserved[14]``
81.7 ps  21    ``u_filter.u_ram.u_macro``        ``u_commit.count[3][7]``
87.4 ps  21    ``u_response.ack_tag[1]``         ``u_arbiter.beat_line[11]``
======== ===== ================================= =================================

The worst path is the ring's free space: from ``head`` it runs through a
ripple of 11 FAx1 carries (about 50 ps each) into ``free``, 892 ps of the
1,000 ps period. It is the first to move into the RTL, as a registered
difference or a faster adder, since the clock tree's skew and the hold
buffers still come after these figures. The filter's read data reaches the
ring and commit counters through 21 to 23 cells.

Checks
------

``make place-slice`` ends with a fresh session on the placed database that
reads the constraints in both modes and fails on any SDC warning (a
constraint that matches nothing), on an unclocked register pin or a loop, on
an endpoint timed in neither mode, on a macro that is not fixed, leaves the
core, is off the manufacturing grid or overlaps another, on any fault of
``check_placement``, on a supply pin off its net, and on ``check_power_grid``.
``make check-floorplan`` reads the placed DEF and holds it and the settings
to the floorplan and scan targets: utilization within 4 points of 53%, no
cell in a macro halo, no row under 14 um beside a macro, a soft blockage and
room in front of every pin edge, each macro facing its logic, pin edges by
group and order, ``clk`` and ``rst_n`` in the middle of the south edge,
signal pins and wires up to M6 and supply pins on M6 only, no plain flop,
eight balanced chains from ``scan_in[k]`` to ``scan_out[k]`` on one clock
each, and a ``scan_en`` tree reaching every SE pin uninverted.

Both checks pass on the current run. Each was seen to fail on bad input,
kept under ``build/ule_slice/demo``:

===================================================== ============================================
Bad input                                             Faults reported
===================================================== ============================================
Placed DEF with ``dram_req_valid`` moved south, the   9: utilization, filter facing away, no room
filter mirrored and one SI pin of chain 3 cut         and no blockage in front of its pins, pin
                                                      edge and group order, chain 3 broken after
                                                      100 flops, 1,365 flops in no chain, chain
                                                      lengths unbalanced
Settings with ``max_routing_layer`` M7                setting fault (and the utilization fault of
                                                      that older DEF)
Database with a staging slice moved off the core and  12: two SDC warnings in each mode, macro not
unfixed, one flop's VDD cut, SDC line on a missing    fixed and outside the core, placement faults,
port                                                  supply pin off VDD, both grids broken
Database with one flop's clock pin cut                7: unclocked pin in each mode, three
                                                      endpoints timed in no mode
===================================================== ============================================

A false endpoint inside the floorplan check's halo test (an end cap touching
the halo's edge, read as an overlap by rounding) was mended with a tolerance
of half a nanometre.

Views
-----

``make abstract-slice`` writes ``ule_slice.lef`` (``write_abstract_lef
-bloat_occupied_layers``) and one Liberty model per corner (SS, TT, FF), each
corner in a session of its own, from the constraints without
``set_driving_cell``. The first views, from the placed slice with ideal
clocks, gave a clock pin of 2.8 pF and a minimum pulse width of 3.8 ns. The
views now come from a copy of the placed slice with a clock tree of its own
(BUFx4 to BUFx12): the clock pin takes 7.3 fF, the insertion delay is 302 ps
at SS, 214 ps at TT and 163 ps at FF, and the pulse width is 126 ps. That
tree serves the views alone. Until the slice is routed these views are
estimates.

Not checked
-----------

Routing, hold at the fast corner, the tree's skew and the ``shift`` mode's
timing are outside these runs. The placed, stitched netlist was proved equal
to the RTL with ``scan_en`` at 0 (``make equiv-slice-placed``), and the
early sign-off run passed on the placed DEF, but the chains were not shifted
in simulation. The hold room in front of the pin edges is an estimate from
buffer counts, not a result of hold repair.

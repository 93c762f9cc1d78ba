Top-level back-end runs
=======================

These runs take the placed ``ule_top`` through the clock tree, global and
detailed routing, antenna check, fill and the layout stream
(``make cts-top route-top finish-top gds-top``). Setup is repaired at SS and
hold at both SS and FF. Each stage opens both corners, with the cells'
Liberty of the corner, the memories' typical view and the slice's own view of
that corner. The flow's extra 10% on scan flops and clock gates ends at the
tree. Each stage runs with four threads, and the chain from the tree to the
stream takes about five minutes.

The slice's routed views (``build/ule_slice/views``) appeared as these runs
began. They describe a slice of 148.608 x 149.04 um, where the placed abstract
that the top's placement had used measured 150.336 x 151.2 um, so from run 2
on the top was placed again on the routed views. Run 1 rests on the placed
abstract and is an estimate. Runs 2 to 8 ran in a scratch build folder. Run 9
is the flow in place (``build/ule_top``) on the top RTL whose host response
comes from a two-entry buffer, and on the slice as routed again at that time.

Clock tree
----------

The tree drives the top's 9,650 registers, its clock gates and the four slice
clock pins. The tree builder counts each slice with the insertion delay that
its view gives (about 290 ps at SS and 160 ps at FF), so the top's own
registers end up about as late as the slices' registers. The two memories'
clock pins are taken off the clock net before the tree and hung on a buffer of
their own from the nearest register leaf, with the feed and buffer size
chosen to land nearest the registers' mean arrival.

A clock gate whose enable misses setup on the new tree takes its clock one
level further down. The buffer that it drives moves above it, and the gate is
sized from ``ICGx1`` to ``ICGx4`` to drive that buffer's loads. In run 8 this
moved three gates (``u_decide.u_read_icg``, ``u_decide.u_stage_icg`` and
``u_egress.u_icg``). In run 9 no gate needed it.

Figures of run 9 (``build/ule_top/reports``):

========================================= ========== ==========
Item                                      SS         FF
========================================= ========== ==========
Mean register arrival after the tree (ps) 516.6      273.6
Mean register arrival, final (ps)         414.4      234.6
Slice registers against that mean (ps)    +18.0 to   +13.2 to
                                          +26.8      +18.9
Register latency with derates (ps)        370 to 482 206 to 277
========================================= ========== ==========

A slice's registers are taken at its clock pin's arrival plus the insertion
delay of its view.

The builder put the top's registers between 200 and 535 ps, at most 60 ps of
slew, on 25,431 um of wire, and the timer found them 115.5 ps apart over all
edges with derates. The memories' clock pins came out behind ``BUFx12f``
buffers, 9.0 and 10.3 ps from the registers' mean arrival at SS.

The builder's own skew figure counts the clock gates, which sit about 200 ps
up the tree. ``pclk`` has 85 registers behind five buffers, 116 ps of latency
and about 1 ps of skew.

Global routes move the top's tree, which is ten levels deep, more than the
slices' short branches. After the first global route the slices' registers
stood up to 49 ps early at SS, and after detailed routing up to 38 ps late.
The tree is therefore evened out again after global routing and once more
on extracted wires after detailed routing. That step weighs slack as well as
skew, and it leaves the slices' registers 13 to 27 ps
after the top's. Each session then reads the SDC again, because the port
budgets count from the registers' mean arrival and a budget with a reference
pin cannot be set twice in one session. Without that second reading, run 5
reported -34.5 ps in the routing session and -48.2 ps (TNS -1,435 ps) on the
same database in a new one.

Hold
----

Hold is the largest cost of this level. Every host and DRAM input has a port
budget of 0 ps for hold, counted from the registers' mean arrival of about
500 ps at SS, and the 5% derates on that tree leave about 50 ps between early
and late arrival that no common path removes. Every input path therefore
needs delay. On the tree of run 1, before repair, 2,803 endpoints missed
hold: 1,298 from host inputs into registers, 1,108 from DRAM inputs into the
slices, 355 between registers and 42 from slices.

Up to run 9 the DRAM ports met the slice pins across a 1.08 um gap at the
die edge, where there were no rows. In run 1 hold repair buffered those nets
in the spine, which took each of them twice across its slice on M7 and
overflowed global routing (12,276 edges, up to 377% at the north edge near
x = 236 um). From run 3 to run 9 these nets were kept from repair, so their
hold rested on the tree alone, and in run 9 the DRAM inputs of ``u_slice2``
missed by up to 6.5 ps at sign-off. From run 10 on, a band of 16 rows lies
between each slice's DRAM edge and the die edge. Every port has a buffer
from placement on, and the DRAM ports' buffers and hold cells stand in the
bands, so the DRAM nets are repaired like any other.

Hold repair may use the ``HB*xp67`` delay cells, which the platform bars with
the other small cells to ease congestion. The spine is about 20% used, and at
the tree of run 4 they took 3,939 cells where buffers took 6,177.

Runs
----

=== ============= ============================== ======== ========= ========= ========================
Run Slice view    Change                         Overflow Setup SS  Hold FF   Outcome
=== ============= ============================== ======== ========= ========= ========================
1   placed        first scripts                  12,276   -162.3    -10.0     global route overflowed
2   routed        top placed again on the views  1        -146.4    0.0       stopped at the floor
3   routed        DRAM nets kept from repair     38       -88.9     -22.8     stopped at the floor
4   routed        delay cells, tree evened after 32       -16.3     -17.2     reached the stream
                  global routing
5   routed        tree evened after detailed     32       -48.2     0.0       reached the stream
                  routing
6   routed        SDC read again after each      30       -53.4     -2.4      stopped at the floor
                  evening out
7   routed        setup floor lowered to -100 ps 30       -35.4     0.0       reached the stream
8   routed        late clock gates moved down,   45       -23.2     0.0       reached the stream
                  floor back at -50 ps
9   routed again  in place, new top RTL, nets    1,020    +5.5      -2.8      signed off (first run)
                  renamed apart from instances
10  layout 4      bands at the DRAM edges, port  90       +15.8     +12.9     checked: IR over the
                  buffers, shift-mode hold,                                     top's 2%
                  scan_en repaired
11  layout 4      M7 straps every 5.4 um, M8 and 74       +16.4     +15.8     signed off (second run)
                  M9 every 10.8 um
=== ============= ============================== ======== ========= ========= ========================

Slack is the worst in ps at the last stage that reported it, after extraction
where the run reached it. Overflow is the total over all layers at the end of
global routing. The top netlist was synthesized again between runs 3 and 4
and before run 9.

Run 9 in detail:

========================== ============= ============= ============ ============
Stage                      Setup SS WNS  Setup SS TNS  Hold SS WNS  Hold FF WNS
========================== ============= ============= ============ ============
Tree, before repair        +8.3          0             -99.1        -61.5
Tree, repaired             +0.8          0             +18.1        -9.3
Global route, repaired     -12.6         -23.1         +21.2        +8.4
Detailed route, repaired   +5.9          0             +20.0        -3.2
Final, extracted           +5.5          0             +20.0        -2.8
========================== ============= ============= ============ ============

Run 10 in detail:

========================== ============= ============= ============ ============
Stage                      Setup SS WNS  Setup SS TNS  Hold SS WNS  Hold FF WNS
========================== ============= ============= ============ ============
Tree, before repair        +10.8         0             -65.7        -42.4
Tree, repaired             +0.9          0             +16.6        +9.3
Shift-mode hold, repaired  (shift) +132  0             +29.9        +25.0
Global route, repaired     -21.4         -58.4         +27.0        +10.3
Detailed route, repaired   +8.2          0             +45.3        +17.9
Final, extracted           +15.8         0             +27.3        +12.9
========================== ============= ============= ============ ============

The shift-mode stage reads the constraints of the ``shift`` mode, where the
scan inputs are timed. Before its repair, 10 endpoints missed hold at SS by
up to 62.2 ps, all of them chain heads behind ``scan_in``. It added 119
hold buffers at a margin of 10 ps. A first trial at 25 ps added 8,948,
nearly all on flop-to-flop scan paths at FF that already met. From run 10
the back end also frees ``scan_en`` of its case analysis and cuts its paths
instead, because a held net shows repair no slew: in a check of the run
before that change, 37 pins of its tree were up to 332 ps at SS against the
320 ps limit. The flop-to-flop scan paths are then timed for hold in the
functional stages too.

Run 11 differs from run 10 in the top's grid alone. The sign-off command's
IR check counts each slice copy with the power of the slice's own run, 324 mW
in all, which enters the top's grid at the slices' M6 pins. On run 10's grid
the top's drop reached 3.51% on VDD and 3.39% on VSS against its 2% share,
worst at the middle of ``u_slice2`` and ``u_slice0``. The largest currents
ran along the slice pins to the nearest M7 strap, up to 7.8 um away, and
along the 1.6 um M8 straps to M9. Run 11 doubles the M7 straps (5.4 um
pitch), widens M8 to 2.0 um and doubles M8 and M9 (10.8 um pitch). The
command's own drop script, run again on run 11's database, gave 1.53% on VSS
with all 28 M9 sources, and 1.66% on VDD with only the 14 sources of the old
grid. The scripts are otherwise run 10's. The new grid takes more of M7, so
the tree and its repairs came out differently: final slack is within 3 ps
of run 10's, with 3,400 more hold cells and about the same count of cells
in all.

Global routing of run 9 overflowed on 72 edges at first and on 1,020 after
repair, at most 112% near (91, 242) um in the spine below the north slices.
Detailed routing still closed. It left one marker, which is in the top's
power grid, not in signal wiring: an M6 spacing fault between ``VDD`` and
``u_slice3`` at (152.928, 1.041) to (153.208, 1.080) um, on the south-east
slice's DRAM edge.

``check_antennas`` found no violation (the platform's LEF has no antenna
rules), the wiring check found no open or short, and ``check_placement``
passed after fill. The stream holds one top cell with the four slices' layout and the two
memories as empty cells.

Worst paths
-----------

Up to run 8 the setup misses all came from ``host_rsp_ready``, through logic
into the egress registers and the enable of ``u_egress.u_icg``. The input
arrives 650 ps after the registers' mean arrival, and the gate's clock pin
stands earlier in the tree than the registers that it drives. With ideal
clocks after placement the gate's check had +175 ps, and on the tree -128 ps.
Moving the gate one level down gained 32 ps on the tree and about 12 ps at the
end (run 8 against run 7). In run 9 the host response comes from a buffer and
setup is met at every corner.

The scan_enable tree's buffers and nets share their names, and a SPEF read
back then leaves those nets without parasitics (432 nets in a partial
sign-off run on run 8). The tree stage now renames each net that shares an
instance's name.

Cells
-----

========================== ======== ======== ========
Item                       Run 9    Run 10   Run 11
========================== ======== ======== ========
Cells at placement         28,357   31,122   31,117
Clock buffers              441      521      428
Hold cells, tree           5,314    5,318    4,822
Hold cells, shift mode     none     119      84
Hold cells, global route   4,782    54       3,855
Hold cells, detailed route 3,226    3,225    3,389
Cells in the final layout  43,980   49,660   49,385
========================== ======== ======== ========

The count leaves out fillers and taps and includes the six blocks. The
36,000 cells of the top's limits bound the synthesized netlist (21,553 cells
for run 10), not the layout. Run 10's placement includes the 3,769 port
buffers. Its global-route stage also added 5,544 buffers for slew and wire
length and took out 646.

Sign-off
--------

The first whole run (``signoff run signoff/ule_top.toml``) was made on run 9
and ended in SIGNOFF FAIL: FF hold at 385 DRAM inputs (-6.5 ps), shift-mode
hold at 7 scan inputs (-66 ps), 2,574 ports without a buffer, the reset
crossing through the synchronizer's bypass, gate simulation from all ones,
mutants and record. Runs 10 and 11 answer the layout items, and the RTL and
bench changes of the same commits the others.

The second whole run (signoff-top-2) was made on run 11, inside
``make signoff`` at commit 557c51f, after the slice's fifth whole run. It took
about 1 h 30 min with four cores and ended in SIGNOFF OPEN, with only ``levels``
open, because the slice's own run is OPEN on its mutants.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 850 s
   PASS  electrical   13 of 13 items passed, 848 s
   PASS  ir           2 of 2 items passed, 1673 s
         note: static, with ideal supplies: VDD over its 28 pin shapes on M9; VSS over its 28 pin shapes on M9
   PASS  drc          3 of 3 items passed, 5396 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN ule_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

============================== =================== ====================
Figure                         Run 1 (route 9)     Run 2 (route 11)
============================== =================== ====================
Setup at SS, func              +5.0 ps             +15.5 ps
Hold at FF, func               -6.5 ps             +15.7 ps
Hold in shift, worst corner    -66.4 ps (SS)       +15.7 ps (FF)
Ports without a buffer         2,574               0
Static drop, VDD and VSS       0.82%, slices'      1.48%, 1.53%, slices'
                               power not counted   324 mW counted
Power at the workload          18.6 mW             324.8 mW with the slices
Lines and branches covered     98.7%, 97.1%        98.7%, 97.3%
Mutants, all and control       83.3%, not recorded 93.3%, 90%
============================== =================== ====================

The power of run 2 counts each slice copy with its own run's 76.3 mW, which
run 1 did not. ``drc`` found no violation of the kit's rules and ``lvs``
passed. ``antenna`` is not applicable on this kit.

Open items
----------

- ``levels`` waits for a passing whole run of the slice, whose mutant check
  stays open.
- Flat timing across the hierarchy misses setup at SS by up to 30.0 ps on
  host and ``dram*_req_ready`` inputs, and hold at FF by up to 2.3 ps on ten
  ``host_rsp_data`` outputs (``runs/checks_timing.rst``). The top's own
  timing counts the port budgets from its own registers' mean clock arrival,
  and the flat design from all registers', which the slices' registers,
  42 to 55 ps after the top's at SS and 21 to 30 ps at FF, move later.
- The number of hold cells (about 12,000). A shorter tree needs the slices'
  clock pins earlier, which their insertion delay rules out below about
  400 ps at SS.

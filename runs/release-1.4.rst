Release 1.4 run
===============

Release 1.4 repairs three faults of release 1.3's RTL (commit 7ec3e07) that
show at the top's ports, and takes the sustained workload's throughput
figures over long phases at DRAM timings within the budget. A slice kept its
ring head when the ring was made smaller than it, so that markers were
written past the ring's end. An APB read that met a core reset could end
with pslverr 0 and zero data. First stores fell short of one every
6 x 24 / ``SB_ENTRIES`` cycles at read latencies below the acknowledgement
latency, which the old workload, with one latency for both answers, did not
try. The layout scripts are release 1.3's but for one mend that the second
release run's failure led to (the top's memory clock gates moved to their
memories' clock pins before the tree's feeds are chosen).

Release 1.4 is commit 0a45199, built by the release run make-signoff-14:
one ``make signoff`` from a fresh clone and an empty build folder, with four
threads (``make signoff THREADS=4``) and ``FLOW_HOME``, ``PDK_ROOT`` and
``TMPDIR`` as ``.ci/run`` sets them. It started at 22:42:12 on 2026-12-27
and ended at 02:59:08 (4 h 17 min). All 24 steps passed. ``signoff lock``
passes.

Two release runs came before it. make-signoff-12 (commit 0558b3d) was
stopped in signoff-slice, once a run of ``make test`` on the same tree had
shown that the top bench held 14 runs where sign-off allows 12, and the
slice's mutant check that the scoreboard's lock on an entry whose data write
had started was left without effect by the earlier free (one of its bits
stuck at 0 changed no run). The two new top tests now follow the runs of
their kind (``overflow`` then the ring change, ``resets`` then the reset
sweep), and the lock is removed. make-signoff-13 (commit 5f3465e) passed
both slice steps and stopped in the top's tree stage::

   Error: cts.tcl, 76 no feed of u_table.u_ram.u_macro keeps the clock slew within 50 ps

Placement had left the transaction table's clock gate 33 um from the
table's clock pin (in the development build dev-arb-1 it sat beside it), and
every feed and buffer that the search tried then gave 68 to 74 ps of slew at
the pin. The gate drives the pin alone, so the tree stage now moves it to
the pin before the feeds are chosen, and it is legalized with the rest
(commit 0a45199). In dev-gate-1, on make-signoff-13's slice and placed top,
the table's pin is fed by a BUFx2 from ``clknet_6_0_0_clk``, +0.8 ps from its
aim at SS, with about 30 ps of slew.

Figures
-------

Verdicts
--------

========= ================================================================== ======
Level     Verdict                                                            Time
========= ================================================================== ======
ule_slice SIGNOFF OPEN: 27 checks pass; mutants open (24 of 30 caught, 85%   45 min
          needed, control 95%), which ``signoff/pending`` lists
ule_top   SIGNOFF OPEN: 28 checks pass; ``levels`` open, because the         165 min
          slice's run is OPEN. Electrical, routing, DRC and LVS pass.
========= ================================================================== ======

The top's sign-off took 165 minutes, where release 1.3's took 104. Its
mutant check alone took 102 minutes, with the workload now 120,169 cycles
long; the other checks' times against release 1.3's were not compared.

The slack, power, IR, coverage and mutant figures are sign-off's
(make-signoff-14). The top's slack equals dev-gate-1's. The flat-timing,
clock-tree, cell, SLVT, scan-flush and four-state figures are those of the
run's own steps. The same steps were also run on a copy of its build while
its top's sign-off was still in DRC, which gave the same figures, the
pictures and the worst-path tables.

=================================== ================ ================ ======================
Figure                              Release 1.3      Release 1.4      Bound
=================================== ================ ================ ======================
Slice setup at SS                   +55.8            +50.0            >= 0
Slice hold at FF, func / shift      +11.1 / +11.1    +12.1 / +12.1    >= 0
Top setup at SS                     +35.5            +41.9            >= 0
Top hold at FF, func / shift        +10.8 / +5.0     +10.6 / +9.1     >= 0
Flat setup at SS                    +28.0            +35.4            >= 0
Flat hold at FF, func / shift       +10.7 / +10.7    +10.7 / +9.1     >= 0
Slice clock skew at SS              12.0             14.4             30
Slice insertion at SS               200.5 to 212.5   193.2 to 207.6   230
Top clock skew at SS, own / across  10.7 / 23.8      17.7 / 28.8      30 / 60
Top insertion at SS, across         321.1 to 345.0   317.1 to 345.9   400
Clock-path slew at SS, slice / top  54.6 / 54.9      50.3 / 53.7      60
Slice placed cells                  43,273           44,028
Top placed cells                    32,845           33,148           34,000
Top hold cells                      1,968            2,153
SLVT, routed, slice / top           4.2 / 6.9%       3.9 / 5.6%       32%
first_store_cycles_scaled           6.50 (long       5.83             6.0
                                    phases)
=================================== ================ ================ ======================

Slack, skew, insertion and slew are in ps. The power at the workload is
35.94 mW in each slice (36.26 mW in release 1.3) and 160.9 mW for the whole
design (159.1 mW). Sign-off's static IR drop is 0.74% in the slice and
0.72% in the top on the worse rail. The top's coverage is 98.7% of lines
and 97.3% of branches, its mutants 29 of 30 and control 18 of 20.
Release 1.3 missed three bounds on how far its timing could fall from
release 1.2's (top setup 35.7 ps, flat setup 28.2 ps, top hold in ``shift``
6.8 ps); release 1.4 is above all three. The slice's skew, 14.4 ps, is
within release 1.3's bound of 15 ps and the plan's limit of 30 ps.

Causes and fixes
----------------

Ring head after a change of size. A slice kept its head when software wrote
a smaller RING_SIZE. With a head of 91 in a ring made 64 beats long, the
next commit's marker went to RING_BASE + 91, 27 beats past the ring, and
later markers walked on from there, because a record is moved to offset 0
only when head + 3 passes the size and a marker wraps only when head + 1
equals it. The slice now compares its registered base and size with their
values a cycle earlier and sets the head to 0 on a change, and holds the
ring's next start for that cycle (commit 75b9ff1). The interface
specification says that RING_HEAD reads 0 after such a write and that
software then writes the tail to it. The top's run ``overflow`` ends with the
ring-change test, which checks every log write against its ring after a
ring is made smaller than its head or moved by either base word.

APB read cut by a core reset. The top's register file cleared read data and
error with the core reset, in the edge that cleared the acknowledge. The APB
side could already have taken the acknowledge, and for up to two
``apb_pclk`` cycles it saw the acknowledge with the core still up, so a read
of CAPS ended with pslverr 0 and zero data, and a read of an unmapped word
with pslverr 0. Read data and error now have no reset and stay as the access
left them (commit 75b9ff1), and the qualified crossing's reason says so. The
top's run ``resets`` ends with a sweep of the reset's fall across reads of
CAPS and of 0x3C0, one ``clk`` cycle at a time over seven ``apb_pclk``
cycles. On release 1.3's RTL reads with the fall 26 to 46 ``clk`` cycles
after the setup phase ended wrongly in the simulator, and 36 to 56 cycles
after it in Verilator, which the sign-off command runs.

First-store rate. Old-line reads, one beat each, waited behind every record
and data write. Entries then came free and were taken again in bursts, so
that their reads, records and data writes met at the port, and at the top a
slice whose scoreboard was full held the ingress head and brought the other
slices into step. The arbiter now serves markers, an old-line read at the
head of the issue queue, first-store data writes, records and then the rest
of the queue, and a first store's entry is freed when its data write is
granted, one cycle earlier (commit c48f80a). That left the scoreboard's
lock on an entry whose data write had started without effect, and it was
removed (commit 41310e5). The ingress is unchanged: with the new order every
slice gives the same figure at each timing, four channels as fast as one.
The design review's DRAM-port arbitration section gives the review of the
change. The workload's figures are in ``runs/workload_rates.rst``.

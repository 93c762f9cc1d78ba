Release 1.1
===========

Release 1.1 is commit 1b42b02. It was built and judged by one ``make
signoff`` (run make-signoff-3), started at 11:05:04 on 2026-12-26 from a
fresh clone of that commit with an empty build folder and four threads
(``make signoff THREADS=4``), with ``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR``
as ``.ci/run`` sets them. The run took 2 h 23 min (142 min 42 s) and ended
at 13:27:46. Of its 21 steps 19 passed, and ``signoff-top`` and
``clock-tree-top`` failed.

Release 1.0 (commit 4390db4, make-signoff-2) stays buildable at its commit.
This release changes no RTL, testbench, case or constraint. It changes the
layout flow of both levels (wire values, extraction, the top's repairs,
hold margin and scan order, the slice's memory clock feeds and tree bound)
and the slice's hand-off views.

Verdicts
--------

========= =============================================================== ===========
Level     Verdict                                                         Time
========= =============================================================== ===========
ule_slice SIGNOFF OPEN: 27 checks pass; mutants open (24 of 30 caught,     28 min
          85% needed), which ``signoff/pending`` lists
ule_top   SIGNOFF FAIL: 27 checks pass; ``routing`` fails on 8 M5 spacing  92 min
          markers between the top's wires and the slices at their DRAM
          edges; ``levels`` open, because the slice's run is OPEN
========= =============================================================== ===========

The top's routing failure comes with the slice's new abstract. It opens the
M5 obstruction around each signal pin and leaves the pins' own wires open,
so the top's router, which reported no violation, placed wires within
spacing of slice metal that the abstract no longer shows. The markers lie
two to a slice, at the same place on each (80.976 and 81.096 um, 234.024 and
233.904 um, at the outer DRAM edge). Release 1.0's abstract obstructed the
whole block and had none. Neither level is SIGNOFF PASS, so ``signoff run
... --release`` was not run.

Steps of make signoff
---------------------

================= ======== ======== =====================================================
Step              Started  Result   What it gave
================= ======== ======== =====================================================
backend-slice     11:05:04 pass     platform, synthesis and the slice to GDS and views
signoff-slice     11:10:02 pass     SIGNOFF OPEN (mutants), figures recorded
backend-top       11:38:22 pass     synthesis and the top to GDS on the slice's views
signoff-top       11:49:46 fail     SIGNOFF FAIL (routing, 8 markers), figures recorded
views             13:21:26 pass     hand-off views, the slice's structure checks
scan-flush-slice  13:22:21 pass     8 chains shifted through the routed netlist
scan-flush-top    13:22:37 pass     40 chains, 57,406 flops, longest 1,474
fourstate-slice   13:23:21 pass     RTL and netlist, 12 control outputs known
fourstate-top     13:23:23 pass     RTL and netlist, 17 control outputs known
flat-timing       13:23:33 pass     setup +1.7 ps at SS, hold +11.3 / +8.8 ps at FF
clock-tree-slice  13:24:12 pass     skew 16.4 ps at SS, insertion 202.0 to 218.4 ps
clock-tree-top    13:24:27 fail     own sinks 31.9 ps at SS, over 30 ps
ir-split          13:25:51 pass     VDD 0.686% + 1.464% = 2.150%, VSS 0.656% + 1.515% = 2.172%
check-withdrawn   13:25:51 pass     synthesized, placed and routed netlists
slvt              13:25:58 pass     routed: slice 4.2%, top 5.6% SLVT
check-floorplan   13:26:04 pass     floorplan of the slice
cell-count        13:26:05 pass     slice 43,013, top 33,899, taps and blocks aside
top-cells         13:26:08 pass     ``runs/top_cells.rst``
power-groups      13:26:14 pass     ``runs/power.rst``
rc-correlation    13:26:44 pass     ``runs/rc_correlation.rst``
rc-slacks         13:27:32 pass     ``runs/rc_correlation.rst``
================= ======== ======== =====================================================

Against release 1.0
-------------------

The signed-off figures of both runs, from ``runs/signoff.csv`` and the
project's checks. Slack is in ps.

=============================== =================== ===================
Figure                          Release 1.0         Release 1.1
=============================== =================== ===================
Slice setup at SS               +37.1               +25.5
Slice hold at FF (both modes)   +10.3               +11.5
Top setup at SS                 +24.7               +3.3
Top hold at FF, func / shift    +9.3 / +8.4         +10.7 / +8.8
Flat setup at SS                +19.2               +1.7
Flat hold at FF, func / shift   +9.4 / +8.4         +11.3 / +8.8
Slice clock skew at SS          20.7                16.4
Top clock skew at SS, own /     24.7 / 28.3         31.9 / 32.3
across
Slice placed cells, taps and    42,701              43,013
macros aside
Top placed cells, taps and      41,141              33,899
blocks aside
Top hold cells                  3,489               2,688
Top repair buffers              11,850              5,008
Slice power                     75.66 mW            75.41 mW
Top power, with the slices      321.7 mW            320.8 mW
=============================== =================== ===================

The hand-off extraction equals sign-off's on every net of both levels, and
the flow's routed timing on it agrees with sign-off's within 1.7 ps on the
100 worst endpoints of each check (Parasitic correlation).


What failed or was not run
--------------------------

- The top's sign-off run fails on routing (above).
- ``make clock-tree-top`` fails: the top's own clock sinks span 31.9 ps at
  SS against the plan's 30 ps (``signoff/pending``, ``hierarchy:clock-skew-top``).
  The earliest sink is the transaction table's memory clock pin.
- Setup fell against release 1.0 by more than 3 ps at both levels and in
  flat timing (``release:setup-margin``). Every slack is positive.
- The slice's mutant check stays open (24 of 30 caught), and the top's
  ``levels`` check with it.
- ``signoff run ... --release`` was not run, because neither level is
  SIGNOFF PASS.
- The crossing check of the sign-off command leaves ``shift`` out
  (``hierarchy:shift-crossings``).
- Not run in this release: the equivalence of the placed slice with its RTL
  (``make equiv-slice``, part of CI, which passed on commit 1b42b02), the
  protocol models (``make model``) and the slice's gate-level run at other
  scoreboard sizes.

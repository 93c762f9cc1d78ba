Release 1.0
===========

Release 1.0 is commit 4390db4. It was built and judged by one ``make
signoff`` (run make-signoff-2), started at 01:32:54 on 2026-12-26 from a
fresh clone of that commit with an empty build folder and four threads
(``make signoff THREADS=4``), with ``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR``
as ``.ci/run`` sets them. The run took 2 h 15 min (134 min 38 s) and ended at 03:47:32 with all 17 steps
passed.

The layouts it built are byte for byte those of the development builds at the
same scripts (route-slice-6 and route-top-12): the slice's ``final.def`` and
its Liberty view, and the top's ``final.def``, compare equal.

Verdicts
--------

========= =============================================================== ===========
Level     Verdict                                                         Time
========= =============================================================== ===========
ule_slice SIGNOFF OPEN: 27 checks pass; mutants open (24 of 30 caught,     28 min
          85% needed), which ``signoff/pending`` lists
ule_top   SIGNOFF OPEN: 28 checks pass; ``levels`` open, because the      90 min
          slice's run is OPEN
========= =============================================================== ===========

Neither level is SIGNOFF PASS, so ``signoff run ... --release`` was not run at
either level.

Steps of make signoff
---------------------

================= ======== ======== =====================================================
Step              Started  Result   What it gave
================= ======== ======== =====================================================
backend-slice     01:32:54 pass     platform, synthesis and the slice to GDS and views
signoff-slice     01:36:35 pass     SIGNOFF OPEN (mutants), figures recorded
backend-top       02:04:37 pass     synthesis and the top to GDS on the slice's views
signoff-top       02:12:27 pass     SIGNOFF OPEN (levels), figures recorded
views             03:42:54 pass     hand-off views of both levels, withdrawn macro absent
scan-flush-slice  03:43:47 pass     8 chains shifted through the routed netlist
scan-flush-top    03:44:00 pass     40 chains, 57,406 flops, longest 1,474
fourstate-slice   03:44:45 pass     RTL and netlist, 12 control outputs known after reset
fourstate-top     03:44:47 pass     RTL and netlist, 17 control outputs known after reset
flat-timing       03:44:56 pass     see below
clock-tree-slice  03:45:34 pass     see below
clock-tree-top    03:45:49 pass     see below
ir-split          03:47:19 pass     see below
check-withdrawn   03:47:19 pass     synthesized and placed netlists (routed in ``views``)
slvt              03:47:26 pass     synthesized and placed netlists
check-floorplan   03:47:28 pass     floorplan of the slice
cell-count        03:47:30 pass     ``doc/plan.rst`` (Cell count)
================= ======== ======== =====================================================

Figures
-------

The figures of both whole runs are recorded in ``runs/signoff.csv`` (written
by the sign-off command's ``--record``). The README's table gives every
target against them. The project's own checks read:

============================= ===================================================================
Check                         Figures
============================= ===================================================================
Flat timing                   ``func`` SS: setup +19.2 ps, hold +24.6 ps; ``func`` FF: setup
                              +144.8 ps, hold +9.4 ps; ``shift`` SS: setup +40.2 ps; ``shift``
                              FF: hold +8.4 ps
Clock tree, slice             SS 196.0 to 216.7 ps, skew 20.7 ps; FF 129.8 to 146.1 ps, skew
                              16.3 ps; clock slew at most 48.6 ps
Clock tree, top and across    top's sinks SS 333.3 to 357.9 ps, skew 24.7 ps; across SS 333.3 to
                              361.6 ps, skew 28.3 ps; across FF 218.4 to 250.4 ps, skew 32.0 ps;
                              clock slew at most 50.9 ps
IR split                      VDD 0.679% + 1.469% = 2.148%, VSS 0.611% + 1.520% = 2.131% of 3%
Cells, placed (taps and       slice 42,701, top 41,141; hold cells 3,400 and 3,489
macros aside)
============================= ===================================================================

What failed or was not run
--------------------------

- The slice's mutant check stays open (24 of 30 caught). The top's
  ``levels`` check is open with it. Both are in ``signoff/pending``.
- ``signoff run ... --release`` was not run, because neither level is
  SIGNOFF PASS.
- ``make slvt`` read the synthesized and placed netlists in this run. Run by
  hand afterwards on the routed netlists of the same layouts, the SLVT share
  is 5.8% in the slice and 3.4% in the top; the target now reads the routed
  netlists too (commit 38e1c32). The withdrawn macro was checked in the
  routed netlists by the ``views`` step.
- The crossing check of the sign-off command leaves ``shift`` out
  (``signoff/pending``, ``hierarchy:shift-crossings``).
- Not run in this release: the equivalence of the placed slice with its RTL
  (``make equiv-slice``, part of CI), the protocol models (``make model``) and
  the slice's gate-level run at other scoreboard sizes.

Workload rates
==============

The top's goal ``first_store_cycles_scaled`` reads the top testbench's
``first_store_cycles``. Up to commit 7b802bf that figure and the host-read
figure beside it were taken in ways that made them better than the design
sustains, and the DRAM model answered reads one edge beyond the budget.
Measured over long phases, release 1.3's RTL missed the goal, and the slice's
DRAM-port arbiter was changed (commit c48f80a).

Cause
-----

The first-store phase offered 160 first stores per slice and took the
interval between the 40th and the 120th old-line read. The stream comes in
bursts of one scoreboard's worth (16 stores within about 35 cycles, then a
gap of about 100), so a window of five bursts moved by about a cycle with
where its two ends fell, and the window gave 8.937 cycles, 5.96 scaled. The
host-read phase took 48 reads per slice with 12 skipped at each end. Reads
come in pairs two cycles apart, so the 23 intervals of that window gave 36.5
cycles where the stream sustains 38.

The model had one latency for both answers. Set to 64, it put a read's
second beat at the slice's pins 65 edges after the edge that took the read,
and an acknowledgement 64 edges after, so no run tried reads at the budget,
or reads faster than acknowledgements.

The README's first-store row at 24 entries was the 16-entry figure scaled by
16/24, not a measurement.

Fix
---

The model (commit 904c1ac) takes separate read and acknowledgement
latencies, counted to the edge at which the slice samples the answer, and
checks each answer at its own pins. The first-store phase runs 2,000 first
stores per slice at four fixed timings and averages each slice's interval
between records over every window of 900 records. The host-read phase
averages 240 reads per slice over every window of 200. ``make
workload-entries`` (commit 60ef5c1) builds the workload at 24 and 32
entries.

The slices issue some old-line reads on successive edges. A read port that
carries two beats a read in order cannot answer two such reads at one
latency. A first version of the model answered the later read late, which
put reads at up to 67 edges at 64 / 64 (and gave 8.948, 9.655, 9.665 and
9.078 cycles at the four timings). The model now starts each read as late as
its deadline allows unless a read behind it would miss its own, so no answer
is later than set. At 64 / 64 about 445 of a slice's 2,000 reads come up to
5 edges sooner, at 40 / 64 up to 1,282, at most 7 edges sooner.

Figures
-------

Cycles per first store, worst slice. "1.3" is release 1.3's RTL with the new
phases, "repaired" the RTL of commit c48f80a, whose arbiter serves the
shortest request first and frees a first store's entry as its data write is
granted (the run record of the arbitration is in the commit message and the
design review's DRAM-port arbitration section):

======================= ======= ======== ======== ======== ======== ========
Read / acknowledgement  16, 1.3 16,      24, 1.3  24,      32, 1.3  32,
                                repaired          repaired          repaired
======================= ======= ======== ======== ======== ======== ========
64 / 64                 9.089   8.750    6.647    6.000    6.202    6.000
56 / 64                 9.753   8.312    6.764    6.000    6.000    6.000
52 / 64                 9.333   8.125    6.937    6.000    6.000    6.000
40 / 64                 9.059   7.500    6.892    6.000    6.222    6.000
Worst                   9.753   8.750    6.937    6.000    6.222    6.000
Bound                   9.0     9.0      6.0      6.0      6.0      6.0
Scaled goal (bound 6.0) 6.50    5.83     6.94     6.00     6.22     6.00
======================= ======= ======== ======== ======== ======== ========

The old phase (160 first stores per slice, the interval over the middle 80,
the old model's reads at 65 edges) gave 8.937 on release 1.3's RTL. With the
repaired arbiter every slice gives the same figure at each timing, so the
four channels no longer fall into step through the ingress, and four
channels are as fast as one (8.750 against 8.842 for channel 0 alone at
64 / 64, in a development run of a like phase that timed old-line reads in
place of records).

For a cross-check, another testbench measured 9.03, 9.76, 9.11 and 9.06 at
16 entries, 6.69 at 24 entries (64 / 64), and 6.40 and 6.22 at 32 entries
(64 / 64 and 40 / 64). The figures agree within 0.01 cycles at 56 / 64 and
40 / 64 at 16 entries and at 40 / 64 at 32 entries, within 0.06 at 64 / 64
at 16 and 24 entries, and differ by 0.22 at 52 / 64 and by 0.20 at 32
entries at 64 / 64. The two testbenches' streams and their answers to reads
on successive edges were not compared.

Checks
------

The model's answer check was seen to fail on a deliberately wrong setting.
With the read deadline one edge late it reported

::

   ERROR: dram0 cycle 3918: read's second beat with tag 00 sampled 65 edges after its request was taken, 64 set

and with the acknowledgement one edge late

::

   ERROR: dram0 cycle 3988: acknowledgement with tag 00 sampled 65 edges after its request was taken, 64 set

With the first timing set to 65 / 64 and the answer count compared against
one more than three per store, the phase reported

::

   ERROR: cycle 13011: DRAM timing 65 / 64 is outside the 64-cycle budget
   ERROR: cycle 31237: channel 0 answered 6000 requests for 2000 first stores
   ERROR: cycle 31237: channel 0 answered 0 requests later than set, reads at up to 65 and acknowledgements at up to 64 edges

Runs
----

Runs bench-rate-1 to -3 and workload-entries-1 used the new testbench (from
commit 904c1ac to 28c4c19) on release 1.3's RTL, in a separate tree. Runs
bench-rate-4 and workload-entries-2 are the repaired RTL.

========================= ========= ===========================================================
Run                       Commit    Result
========================= ========= ===========================================================
bench-rate-1              60ef5c1   top ``--only design,bench,coverage,mutants``: every check
                          (tb)      passes, lines 98.7%, branches 97.4%, mutants 29 of 30 and
                                    control 18 of 20, as in release 1.3
bench-rate-2              46bc0ea   slice ``--only design,bench,coverage,mutants``: bench 14 of
                          (tb)      14 items, first store 8.938, lines and branches 100%,
                                    mutants 24 of 30 (open, the same six survivors) and
                                    control 19 of 20, as in release 1.3
workload-entries-1        28c4c19   ``make workload-entries``: 24 and 32 entries, both pass
                          (tb)
bench-rate-3              28c4c19   top ``--only bench,goals`` with the goal's pending row:
                          (tb)      ``first_store_cycles_scaled`` 6.502 fails and is open
bench-rate-4              0558b3d   top ``--only bench``: 18 of 18 items, first_store_cycles
                                    8.750, host reads 26.3 lines per 1,000 cycles, repeat
                                    store 2, latency 8; slice ``--only bench``: 14 of 14,
                                    first store 8.75
workload-entries-2        0558b3d   ``make workload-entries``: 6.000 at 24 and at 32 entries,
                                    both pass
workload-entries-3        8403460   the same on release 1.4's RTL, the scoreboard's dead lock
                                    removed: 6.000 at 24 and at 32 entries, both pass
========================= ========= ===========================================================

Each run of bench-rate-1 against the 40 s that every plusarg set is allowed
(Verilator's wall time, four runs at once):

==================== ===== ==================== =====
Plusargs             s     Plusargs             s
==================== ===== ==================== =====
workload             8.0   random, seed 1       1.6
collisions           1.0   random, seed 2       2.0
commits              1.8   resets               2.3
overflow             2.1   powerfail, seed 1    1.7
stalls               1.1   powerfail, seed 2    1.7
parked               0.3   cases                0.3
==================== ===== ==================== =====

The workload now runs 120,169 cycles, where it ran 36,448. In bench-rate-3
the goals check also reports ``die_area_um2`` without a figure, because no
layout was run. The lock check passes with every locked file equal. No
netlist or layout run was made with this testbench.

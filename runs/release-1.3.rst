Release 1.3 run
===============

Release 1.3 is power recovery on release 1.2 (commit 3764cf2): every memory
clock pin runs only in the cycles of its own access, and the top's
transaction table is read only in the cycle in which its read stage takes
the ingress head. Both are RTL changes after the freeze. The plan's Power
section gives the design and the planned saving, and the design review's
section Memory clock gating its review. The run below also carries three
mends of release 1.2's records (the slice's output buffers, the top's shift
stage, a reST warning).

The release run, make-signoff-9, built commit 0566893 with one ``make
signoff`` from a fresh clone and an empty build folder, with four threads
(``make signoff THREADS=4``) and ``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR``
as ``.ci/run`` sets them. It started at 04:22:33 on 2026-12-27 and ended at
07:24:10 (3 h 2 min). Of its 24 steps 23 passed and ``cell-count`` failed: the top
places 34,045 cells, taps and blocks aside, against the limit of 34,000.
The run therefore did not become release 1.3, and release 1.2 stays the
release for chip integration. No testbench, case, limit or lock file
changed, and ``signoff lock`` passes.

An earlier release run, make-signoff-8 at commit 7d29fd3, was stopped in
its first step when a development build of the same commit showed the
slice's clock insertion over its 230 ps limit (Register banks, below).

Verdicts
--------

========= ================================================================== ======
Level     Verdict                                                            Time
========= ================================================================== ======
ule_slice SIGNOFF OPEN: 27 checks pass; mutants open (24 of 30 caught, 85%   34 min
          needed, control 95%), which ``signoff/pending`` lists
ule_top   SIGNOFF OPEN: 28 checks pass; ``levels`` open, because the         107 min
          slice's run is OPEN. Electrical, routing, DRC and LVS pass.
========= ================================================================== ======

Steps of make signoff
---------------------

================== ========= ======= ==============================================================
Step               Started   Result  What it gave
================== ========= ======= ==============================================================
backend-slice      04:22:33  pass    platform, synthesis and the slice to GDS and views
signoff-slice      04:35:15  pass    SIGNOFF OPEN (mutants), power 36.05 mW
backend-top        05:09:51  pass    synthesis and the top to GDS on the slice's views
signoff-top        05:22:24  pass    SIGNOFF OPEN (levels), power 158.6 mW with the slices
views              07:09:06  pass    hand-off views, abstract check
scan-flush-slice   07:10:47  pass    8 chains shifted through the routed netlist
scan-flush-top     07:11:03  pass    40 chains, 57,410 flops, longest 1,474
fourstate-slice    07:11:53  pass    RTL and netlist
fourstate-top      07:11:55  pass    RTL and netlist
flat-timing        07:12:05  pass    setup +40.5 ps at SS, hold +8.9 / +8.9 ps at FF (func / shift)
clock-tree-slice   07:12:53  pass    skew 20.1 ps at SS, insertion 200.0 to 220.1 ps
clock-tree-top     07:13:10  pass    own sinks 18.6 ps, across 25.9 ps at SS
ir-split           07:14:50  pass    VDD 0.832% + 0.700% = 1.532%, VSS 0.502% + 0.724% = 1.227%
check-withdrawn    07:14:50  pass    synthesized, placed and routed netlists
slvt               07:14:57  pass    routed: slice 4.2%, top 9.6% SLVT
check-floorplan    07:15:04  pass    floorplan of the slice
cell-count         07:15:06  fail    slice 43,331, top 34,045 (limit 34,000), taps and blocks aside
top-cells          07:15:09  pass    the top's cells by cause
power-groups       07:15:15  pass    slice 36.05 mW, top 158.7 mW with the slices
power-duty         07:15:47  pass    access duties of the memory clock pins and the register banks
power-duty-gated   07:16:19  pass    all 19 memory clock pins toggle at their enable's duty
rc-correlation     07:16:48  pass    hand-off SPEF against sign-off's
rc-slacks          07:17:40  pass    flow against sign-off on the 100 worst endpoints
worst-paths        07:17:54  pass    the ten worst setup paths of each scope, not copied into runs/
================== ========= ======= ==============================================================

Power
-----

``make power-groups`` on the run, in mW at the typical corner with the
workload's activity, against release 1.2 (make-signoff-7, ``runs/power.rst``).

====================================== ======= ======= ======= =================
Group                                  1.2     Run     Change  Planned change
====================================== ======= ======= ======= =================
Slice, memory clock pins               45.730  6.466   -39.264 -39.264
Slice, clock tree and gates            3.086   3.040   -0.046
Slice, whole                           75.463  36.053  -39.410 -39.3
Top, memory clock pins                 5.380   0.537   -4.843  -4.832
Top, clock tree and gates              2.157   2.010   -0.147
Top, hold buffers                      0.053   0.293   +0.240
Top without the slices                 19.254  14.508  -4.746  -4.8
Whole design, groups                   321.107 158.719 -162.39 -161.9
Sign-off ``power_mw``, whole design    320.975 158.604
====================================== ======= ======= ======= =================

Each level's memory clock pins draw what their enables' duties give: at the
slice 6.466 mW, the sum of duty times release 1.2's pin power, and at the
top 0.537 mW against 0.537 mW (the table's enable is high in 19.07% of the
cycles now, the tags' in 0.89%). ``make power-duty-gated`` finds each of the
19 memory clock pins behind its own gate, toggling at exactly its enable's
duty, and no pin without workload activity at either level (sign-off's
power runs list none either). The slice's saving is 100% of the plan's and
the top's 98%. The run's workload window is release 1.2's (41,967 cycles).

Timing and clocks against release 1.2
-------------------------------------

================================== =============== ===============
Figure                             Release 1.2     Run
================================== =============== ===============
Slice setup at SS                  +56.2           +57.3
Slice hold at FF, func / shift     +11.6 / +11.6   +11.7 / +11.7
Top setup at SS                    +45.7           +45.0
Top hold at FF, func / shift       +10.8 / +9.8    +10.1 / +9.2
Flat setup at SS                   +38.2           +40.5
Flat hold at FF, func / shift      +11.1 / +9.7    +8.9 / +8.9
Slice clock skew at SS             14.0            20.1
Slice insertion at SS              197.8 to 211.9  200.0 to 220.1
Top clock skew at SS, own / across 21.7 / 26.0     18.6 / 25.9
Top insertion at SS, across        342.8 to 368.8  344.5 to 370.4
Clock-path slew at SS, slice / top 53.9 / 55.7     50.2 / 56.2
Slice port-register skew           7.1             11.8
IR drop sum, VDD / VSS             2.111 / 2.124%  1.532 / 1.227%
Slice placed cells                 42,887          43,331
Top placed cells                   31,831          34,045
Top hold cells                     1,575           2,484
Top repair buffers                 4,806           5,461
================================== =============== ===============

Slack is in ps. Setup and hold lie within the release's bounds (setup no
more than 10 ps below release 1.2, hold no more than 3 ps), the top's and
the hierarchy's clock within theirs, and the throughput and latency figures
are release 1.2's exactly (first store 9 and 8.937 cycles, repeat store 2,
latency 8).

Causes and fixes
----------------

Memory clocks. The memories' Liberty charges 2.69 pJ for every cycle of a
running clock pin, enabled or not, and in release 1.2 every memory clock ran
in every cycle, 45.73 mW of each slice's 75.46 mW. Each memory clock pin is
now gated by its own access enable, the same net that stays on the memory's
enable pin, so no access moves. Only an ``ICGx6p67DC`` or ``ICGx8DC`` drives
a memory clock pin within the 50 ps slew aim, and its clock pin loads a net
as much as ten register clock pins. In the first trial build such gates hung
straight on upper nets of the slice's tree, and sign-off read 29.5 ps of
skew in that slice (the cause was not isolated further). Each gate now takes
its clock through a small buffer fed from a leaf near its memory or one of
the three nets above it, and a memory still more than 3 ps off the mean may
take its gate straight on a leaf's net or input. In the run the slice's
memory pins lie within its registers' spread.

Transaction table. The table read the entry of the ingress head in every
cycle in which the head waited, 60.5% of the workload's cycles, though the
read stage uses only the read of the cycle in which it takes the head. It
now reads only then.

Register banks. Gates on the four largest idle banks (the DRAM request and
issue queue entries, the failed-transaction flags, the top's ring registers)
were to save about 2.2 mW in each slice. With them the slice's tree builder
ran 224.6 to 234.1 ps where the design without them ran 210.6 to 222.2 ps,
two routed trial slices reached 231.4 and 232.6 ps of insertion against the
230 ps limit, and the top came to 398 of the 400 ps allowed across the
hierarchy. The gates were taken out again (commit ab855b1), and
make-signoff-8, started on them, was stopped.

Slice output buffers. The slice put a buffer on every output that a cell
other than a flop or a buffer drives, and the scan flops' inverted output
made every registered output such a one. Only the 337 DRAM request outputs,
driven by the queue's read mux, need a buffer by the port rule. The other
345 are driven by an inverter straight behind a flop, within every
electrical limit, and no longer get one (482 port buffers by ``make
cell-count`` where release 1.2 had 826, input buffers included).

The top's shift stage. Its slew repair buffered four slice response inputs
that meet their limits narrowly (``rsp_data[176]``, ``[178]``, ``[184]``)
after their own repair in ``func``. It now holds every net but those that
carry scan data alone.

The failed step. The top places 909 more hold cells than release 1.2 and
655 more repair buffers. By ``make top-cells`` the hold cells lie mostly on
the DRAM ports (809, where release 1.2 had about 220 outside the host
ports), which enter the slices' response registers and request queue. The
slice's tree is 20.1 ps wide where release 1.2's was 14.0 ps, the registers
behind its DRAM inputs lie late in it (the response unit's read data at
209.9 to 219.2 ps and the queue's head valid at 219.1 ps, against a mean of
208.4 ps at SS), and its port-register skew grew from 7.1 to 11.8 ps, so the
top's DRAM inputs reach later-clocked registers and need more delay for
hold. That
reading was made from the run's reports and was not tested by a build. The
memory pins do not set the slice's skew: its 11,790 registers span 200.0 to
220.1 ps and its 17 memory pins 203.6 to 211.1 ps. These figures, and those
of the register groups above, were read with the project's clock-tree script
on the run's routed slice (router's extraction) with a dump of every sink
added, a probe that is not a committed target; ``make clock-tree-slice``
itself gives only the spread and its two ends. The slice's tree builder reported 11.6 ps of skew before routing, against 7.9 ps
in release 1.2.

Mutants
-------

The slice's draw, made from the memory-gated RTL, catches 24 of 30 as in
release 1.2 and 19 of 20 in control logic. Five survivors are release
1.2's faults under new numbers (3, 8, 21, 27, 28 here, 4, 9, 21, 27, 28
there), and release 1.2's survivor 3, which kept the filter's memory
enabled while idle, is no longer drawn. One survivor is new: 11 inverts the
test enable of a register file's write-clock gate, so that its write clock
runs in every cycle while the memory's own write enable still decides each
write, which no output shows. ``signoff/pending`` gives each with its
reason. The top's draw catches 96.7%, control 90%, as in release 1.2.

Failed or unchecked
-------------------

- ``cell-count`` failed (top 34,045 placed cells against 34,000), so the
  run is not a release.
- The slice's clock skew, 20.1 ps at SS, is over the 15 ps that its tree is
  built to and that release 1.2 held (14.0 ps), though within the plan's
  30 ps limit. One attempt at it was made (the memory gates' feed buffers,
  which brought the memory pins inside the registers' spread); the
  registers' own spread was not worked on.
- ``runs/worst_paths.rst`` and ``runs/signoff.csv``, which the run rewrote
  in its own clone, remain release 1.2's here, since the run is not a
  release; its figures above are read from its sign-off reports.
- Shift-mode flat timing was not run in OpenSTA, and crosstalk is not
  analysed, as in release 1.2.
- The gates' enable hold at FF is covered by sign-off's hold check only; no
  report was made of the gate enable pins alone.

Release 1.2
===========

Release 1.2 is commit 3764cf2. It was built and judged by one ``make
signoff`` (run make-signoff-7), started at 20:39:43 on 2026-12-26 from a fresh
clone of that commit with an empty build folder and four threads (``make
signoff THREADS=4``), with ``FLOW_HOME``, ``PDK_ROOT`` and ``TMPDIR`` as
``.ci/run`` sets them. The run took 2 h 38 min (158 min 18 s) and ended at
23:18:01. All 22 steps passed.

A first release run of this release, make-signoff-6 at commit e8a5ec6,
ended with the top in SIGNOFF FAIL on 5 slice scan-input slews (Runs before
the release run). Commit 3764cf2 differs from e8a5ec6 in the layout only by
commit 066ccc6, which repairs slews in the top's shift stage on the tree; the
other commits in between fold two copies of the slice's memory-feed trial
into one procedure and add records. The slice's routed ``final.def`` and its
FF timing view in make-signoff-7 are byte for byte those of make-signoff-6
(the other views were not compared; the slice's sign-off figures are the
same), and the top's ``final.def`` is byte for byte that of the development build
integ-4.

Releases 1.1 (commit 1b42b02, make-signoff-3) and 1.0 (commit 4390db4,
make-signoff-2) stay buildable at their commits. This release changes one
RTL module after the freeze, the slice's DRAM request queue (DRAM port
queue, and the record of changes in the RTL freeze). It changes the slice's
abstract, the slice's repairs, output buffers and memory clock feeds, and
the top's repair margin, memory clock feeds, lowered clock gates and shift
stage. No testbench, case, constraint or lock file changed, and ``signoff
lock`` passes.

Verdicts
--------

========= ================================================================== ======
Level     Verdict                                                            Time
========= ================================================================== ======
ule_slice SIGNOFF OPEN: 27 checks pass; mutants open (24 of 30 caught,       32 min
          85% needed), which ``signoff/pending`` lists
ule_top   SIGNOFF OPEN: 28 checks pass; ``levels`` open, because the         92 min
          slice's run is OPEN (``signoff/pending``). Electrical, routing,
          DRC and LVS pass.
========= ================================================================== ======

Steps of make signoff
---------------------

================== ========= ======= ==============================================================
Step               Started   Result  What it gave
================== ========= ======= ==============================================================
backend-slice      20:39:43  pass    platform, synthesis and the slice to GDS and views
signoff-slice      20:47:55  pass    SIGNOFF OPEN (mutants), figures recorded
backend-top        21:20:22  pass    synthesis and the top to GDS on the slice's views
signoff-top        21:33:52  pass    SIGNOFF OPEN (levels), figures recorded
views              23:05:37  pass    hand-off views, abstract check, the slice's structure checks
scan-flush-slice   23:07:06  pass    8 chains shifted through the routed netlist
scan-flush-top     23:07:20  pass    40 chains, 57,410 flops, longest 1,474
fourstate-slice    23:08:04  pass    RTL and netlist
fourstate-top      23:08:07  pass    RTL and netlist
flat-timing        23:08:18  pass    setup +38.2 ps at SS, hold +11.1 / +9.7 ps at FF (func / shift)
clock-tree-slice   23:09:04  pass    skew 14.0 ps at SS, insertion 197.8 to 211.9 ps
clock-tree-top     23:09:19  pass    own sinks 21.7 ps, across 26.0 ps at SS
ir-split           23:10:47  pass    VDD 0.646% + 1.465% = 2.111%, VSS 0.608% + 1.516% = 2.124%
check-withdrawn    23:10:48  pass    synthesized, placed and routed netlists
slvt               23:10:54  pass    routed: slice 3.8%, top 10.6% SLVT
check-floorplan    23:11:01  pass    floorplan of the slice
cell-count         23:11:03  pass    slice 42,887, top 31,831, taps and blocks aside
top-cells          23:11:05  pass    the top's cells by cause (``runs/top_cells.rst``, Release 1.2)
power-groups       23:11:12  pass    slice 75.46 mW, top 321.0 mW with the slices
rc-correlation     23:11:35  pass    hand-off SPEF against sign-off's
rc-slacks          23:12:18  pass    flow against sign-off within 3.8 ps, 100 worst endpoints
worst-paths        23:12:32  pass    ``runs/worst_paths.rst``
================== ========= ======= ==============================================================

Against releases 1.1 and 1.0
----------------------------

The sign-off figures of the runs, from ``runs/signoff.csv`` and the
project's checks. Slack is in ps. A release may lose at most 3 ps of setup
or hold against release 1.0. The column make-signoff-6 is the first
release run of this release (commit e8a5ec6), which did not become the
release.

==================================== =============== =============== ================= =================
Figure                               Release 1.0     Release 1.1     make-signoff-6    Release 1.2
==================================== =============== =============== ================= =================
Slice setup at SS                    +37.1           +25.5           +56.2             +56.2
Slice hold at FF, func / shift       +10.3 / +10.3   +11.5 / +11.5   +11.6 / +11.6     +11.6 / +11.6
Top setup at SS                      +24.7           +3.3            +43.3             +45.7
Top hold at FF, func / shift         +9.3 / +8.4     +10.7 / +8.8    +9.2 / +9.2       +10.8 / +9.8
Top port-register skew               9.9             9.5             13.7              11.7
Flat setup at SS                     +19.2           +1.7            +38.3             +38.2
Flat hold at FF, func / shift        +9.4 / +8.4     +11.3 / +8.8    +9.2 / +9.2       +11.1 / +9.7
Slice clock skew at SS               20.7            16.4            14.0              14.0
Top clock skew at SS, own / across   24.7 / 28.3     31.9 / 32.3     23.7 / 27.7       21.7 / 26.0
Slice placed cells                   42,701          43,013          42,887            42,887
Top placed cells                     41,141          33,899          31,790            31,831
Top hold cells                       3,489           2,688           1,563             1,575
Top repair buffers                   11,850          5,008           4,778             4,806
Top SLVT share, routed               3.4%            5.6%            11.4%             10.6%
Slice power                          75.66 mW        75.41 mW        75.46 mW          75.46 mW
Top power, with the slices           321.7 mW        320.8 mW        321.0 mW          321.0 mW
Top verdict                          OPEN (levels)   FAIL (routing)  FAIL (electrical) OPEN (levels)
==================================== =============== =============== ================= =================

Causes and fixes
----------------

Routing markers at the slices' DRAM edges. Release 1.1's abstract grew the
slice's metal beside each pin by the spacing. The technology LEF sets
``USEMINSPACING OBS OFF``, so the router spaces an obstruction by its own
width, and a 0.024 um wire grown to 0.072 um asked for the wide-metal
spacing of 0.072 um from the wire on the neighbouring pin, where 0.024 um
was due. The abstract now gives each pin's own wire as part of the pin and
obstructs other nets' metal as drawn (``doc/integration.rst``, Hand-off
views). ``make abstract-check`` fails on release 1.1's abstract at the pins
behind the 8 markers and passes on this release's.

DRAM ready input. The worst paths of the top and of flat timing ran from
``dram*_req_ready`` into the slice's request queue, whose every entry
shifted on a pop. The queue now reads its head through a registered
pointer (``runs/port_queue.rst``). The request outputs then come from a
mux, which the sign-off command's electrical check wants buffered, so the
slice puts a buffer at every output that logic drives (a first release run,
make-signoff-4, failed the slice's electrical check on 337 of them).

The slice's own worst path. In release 1.1 a CRC bit behind the stage
buffer's read clock gate was the only path under +34 ps. The repair on the
global routes aimed at 5 ps and left it where the tree and placement put
it, and detailed routing took 6 ps more. The slice now repairs setup to
40 ps on its global routes, and its routed hold mend at 11 ps is set as
extra hold uncertainty, since the router's own padding of narrow hold ends
took up to 16 ps of setup.

Clock skew. The top's transaction-table memory ended 17.5 ps early
because no SLVT buffer lay between 20 ps early and the slew aim, and the
feed choice did not count the slew at the buffer's own output. LVT and RVT
buffers now fill that step, at the slices' memories too, and a memory that
stays more than 8 ps early gets a small buffer or delay cell ahead of its
own (the new slice placement had left two memories 30 and 22 ps early, skew
48.7 ps, run integ-1). In integ-2 and this release every slice memory
landed within 3 ps of the mean on its own buffer, so no delay cell was
placed and that code has not run; the skew of integ-1 went with its
placement, which the output buffers changed. A clock gate that the top moves one level down the
tree now takes the smallest gate cell that keeps its new net within the
slew aim (an ICGx4 on a level-2 net gave 66 ps at six tree buffers,
integ-1). That sizing has not run since: in integ-2 and later, and in this
release, no gate's enable missed setup at the tree, so no gate was lowered,
and the slew went with integ-1's placement.

Flat setup. Flat timing counts the host response outputs' budget from a
register that the sign-off helper takes at the mean arrival of every
register, where the top alone counts it from its own, and it read them
12 ps worse than the top did. In the router's timer that register lies
24.4 ps before the flat mean at SS in this release (run flat-ref-1, Worst
paths below), so part of that difference is the helper's choice of
register, not the mean. With the top's setup repaired to
25 ps on the routes, flat setup was +15.2 ps (integ-2, release candidate
make-signoff-5); at 40 ps it is +38.2 ps in this release (+38.3 ps in
make-signoff-6).

Scan-input slews at the top. The functional stages of the top see the
scan inputs as constants, and the shift stage after the tree repaired hold
only, so a port buffer that drove a slice's ``scan_in`` across the die was
left at up to 0.359 ns against the slice view's limit of 0.299 ns
(make-signoff-5 and make-signoff-6). The shift stage now repairs slews in
``shift`` before that hold repair (commit 066ccc6). In this release the
electrical check passes at both levels. The top's layout differs from
make-signoff-6's only from that stage on, and its figures moved with it:
hold at FF +10.8 ps in ``func`` and +9.8 ps in ``shift`` (both +9.2 ps in
make-signoff-6), setup at SS +45.7 ps (+43.3 ps), 41 more placed cells.

Worst paths
~~~~~~~~~~~

``make worst-paths`` times the ten worst setup paths at SS in ``func`` of
the slice alone, the top alone (the slices by their views) and flat timing,
on the sign-off runs' netlists and parasitics in OpenSTA, and splits each
path's time into cells, wires, port budget and launch clock
(``runs/worst_paths_1.1.rst`` for release 1.1, ``runs/worst_paths.rst`` for
this release). Every row of the level tables is within 0.1 ps of the
sign-off run's own slack.

In release 1.1 the top's and the flat design's worst paths were the DRAM
ready inputs into the slices' port queue. At the top the path is one 17 ps
buffer, the 450 ps budget is 52% of the path's time and the top's mean
clock arrival 46%, and the slice's view asked for about 250 ps of setup
before its clock pin. In flat timing the same inputs ran through ten cells
to ``u_port.reserved[2]``, on a register about 20 ps early against the
mean. The queue now keeps its entries in place (DRAM port queue), and the
ready input reaches six flops.

The slice's worst path in release 1.1 was a CRC bit,
``u_stage_buffer.read_data[117]`` to ``u_formatter.crc[17]``, eight cells
deep with three full adders (892 ps of cells, 78%), launched behind the
stage buffer's read clock gate. Only this path lay below +34 ps, the next
CRC endpoint had +49.2 ps. The repair on the slice's global routes aimed
at 5 ps and left it at +31.3 ps, and detailed routing took it to +24.9 ps.
The repair now aims at 40 ps on the global routes.

In this release (``runs/worst_paths.rst``) the slice's ten worst paths
start at +56.8 ps. Six are inputs whose 700 ps budget is two thirds of the
path's time (``cfg_ring_base``, ``req_reserve``, ``req_data``), three run
from the formatter's output line into the queue's entries (eleven cells,
79% cells), and one through the ring's free list (21 cells). None leads by
a cause that the layout can remove: the inputs' share is the budget, and
the deep paths are cells. The top's ten worst start at +45.1 ps and those
of flat timing in OpenSTA at +43.5 ps, all ``host_rsp_ready`` into the
egress select (six or seven cells), with 52 to 53% of the path's time in
the 650 ps budget and 31% in the top's mean clock arrival. The DRAM ready
inputs no longer appear. In make-signoff-6 the top's ten worst started at
+42.9 ps, with host inputs into the ingress ahead of ``host_rsp_ready``.

``make flat-timing``, in the router's timer, reads flat setup at +38.2 ps,
on ``u_slice0/u_port.read_pointer[1]`` to the DRAM output
``dram0_req_strb[11]``, a path that is not among OpenSTA's ten worst flat
paths (worst +43.5 ps). ``make flat-reference`` (run flat-ref-1) shows
why: both timers read the same netlists, parasitics and constraints
(``flow/timing_inputs.tcl``), but the port budgets count from the register
that the sign-off helper takes at the mean clock arrival, and on the flat
design the two timers take different registers, on either side of the flat
mean (355.6 ps at SS, 242.9 ps at FF, ``make clock-tree-top``):

=================================== ======= ================================================== ======= =====
Path                                Timer   Reference register                                 Arrival Slack
=================================== ======= ================================================== ======= =====
``dram0_req_strb[11]``, setup at SS router  ``u_egress.g_slice[0].u_lines.g_line[0].low[41]``  331.2   +38.2
``dram0_req_strb[11]``, setup at SS OpenSTA ``u_slice1/u_hold_buffer.gen_strobe[22].bits[53]`` 380.8   +78.2
``host_rsp_data[39]``, hold at FF   router  ``u_slice3/u_stage_buffer.read_data[112]``         259.1   +20.0
``host_rsp_data[39]``, hold at FF   OpenSTA ``u_slice2/u_input.gen_line[0].fields[359]``       225.9   +48.4
=================================== ======= ================================================== ======= =====

Arrivals and slacks are in ps; a reference register's arrival is its clock
pin's, from the capture edge.

An early reference makes a timer pessimistic on output setup and input
hold, a late one on input setup and output hold. The router's timer is the
pessimistic one on output setup at SS and output hold at FF, OpenSTA on
input setup at SS and input hold at FF. The release's flat figures in
``func``, the lower of the two timers on each side, therefore hold for a
budget counted from either register: setup +38.2 ps (the router's outputs;
OpenSTA's inputs from +43.5 ps) and hold at FF +11.1 ps, which both timers
give, on a scan input of a register inside the top where no port budget
counts. ``shift`` was not timed flat in OpenSTA. Which register the helper takes is the sign-off helper's
own choice and was not examined further. At the top alone the flow and the
sign-off run agree within 3.8 ps (``make rc-slacks``).

Runs before the release run
---------------------------

Three earlier ``make signoff`` runs from fresh clones did not become the
release. make-signoff-4 (commit 9f4ea8e) was stopped after its slice run,
which failed the electrical check on 337 DRAM request outputs that the
queue's read mux drives with no buffer. Its development build (integ-1)
also showed the slice's skew at 48.7 ps and the top's own skew at 31.9 ps,
with 66.5 ps of slew behind a lowered clock gate and 34,295 cells.
make-signoff-5 (commit cfbda06) passed 21 of its 22 steps: the slice OPEN,
the top FAIL on 4 scan-input slews, and flat setup +15.2 ps, 1 ps under
release 1.0 less 3 ps, because the host response outputs read 12 ps worse
flat than in the top alone. The top's setup is repaired to 40 ps on its
routes for that reason (integ-3).

make-signoff-6 (commit e8a5ec6, 17:05:01 to 19:51:44, 2 h 47 min) passed
21 of its 22 steps. The slice ended SIGNOFF OPEN (mutants) with the
figures of this release, since its layout is the same. The top ended
SIGNOFF FAIL on its electrical check: 5 slice scan inputs over the slew
limit of the slice's view (worst ``u_slice2/scan_in[2]``, 0.359 ns against
0.299 ns), with routing, DRC and LVS clean. Its other figures are in the
table above. Commit 066ccc6 mended it; its development build integ-4 had no
slew violation at any stage and passed the sign-off command's parasitics,
electrical, slack and clock checks before this release run.

What failed or was not run
--------------------------

- The slice's mutant check stays open (24 of 30 caught), and the top's
  ``levels`` check with it.
- ``signoff run ... --release`` was not run, because neither level is
  SIGNOFF PASS.
- The crossing check leaves ``shift`` out (``hierarchy:shift-crossings``);
  it was run again on the tops of make-signoff-6 and make-signoff-7 with the same note.
- The top's own workload power (timer 14.25 mW and 5 mW of memories, 19.25
  mW against release 1.1's 19.21 mW) was not worked on in this release.
- The lowered clock gates' sizing and the slice memories' delay cells have
  not run in any build (no gate was lowered, no memory stayed early), and
  the slice's output-buffer rule on outputs other than the DRAM request (345
  buffers) was not checked for need.
- The shift stage's slew repair runs before the guard of the functional
  paths, so it may resize cells on functional paths; the top's functional
  setup and hold in this release are those read above.
- Not run in this release: the equivalence of the placed slice with its RTL
  (``make equiv-slice``, part of CI), the protocol models (``make model``)
  and the slice's gate-level run at other scoreboard sizes.

Flat timing, clock trees and the IR split
=========================================

Three checks of the project's own cover what the sign-off command leaves
out of a hardened hierarchy: timing of the four slices inside the top as one
flat design, clock skew and insertion delay within and across the levels,
and the split of the static drop between the levels. They run through
``flow/checks_timing.mk`` and write under ``build/checks_timing/``.

================= ============================== ===============================================
Target            Script                         What fails it
================= ============================== ===============================================
flat-timing       ``flow/flat_timing.tcl``       Negative setup or hold slack in ``func`` or
                                                 ``shift`` at SS or FF, a loaded net without
                                                 parasitics, a cell without a timing model, a
                                                 missing netlist, SPEF or Liberty file
clock-tree-slice  ``flow/clock_tree.tcl``        A sink without a clock arrival, skew or
                                                 insertion over ``CLOCK_SKEW_LIMIT_SLICE`` or
                                                 ``CLOCK_INSERTION_LIMIT_SLICE`` (ps), a pin of
                                                 the clock network over the SDC's clock-path
                                                 transition limit or without a slew, a clock
                                                 without that limit or without pins
clock-tree-top    ``flow/clock_tree.tcl``        As above, for the top's own sinks (``_TOP``)
                                                 and for all sinks of the flat design
                                                 (``_FLAT``)
ir-split          ``flow/ir_split.py``           A level over its share (slice 1%, top 2%), the
                                                 two over 3% on VDD or VSS, a missing report,
                                                 net or ir check, a report of another layout
================= ============================== ===============================================

Each target runs one session of the router's timer for every mode and corner
(``flow/timing_inputs.tcl`` loads the design) and fails unless every session
leaves a summary that ends in PASS.

Runs in make signoff
--------------------

``make signoff`` at commit 557c51f ran the three targets after the whole
sign-off runs of both levels (run make-signoff-1), reading each level's
netlist and SPEF from those runs: the slice's layout 4 and the top's run 11.

============ ============================================================== ======
Target       Figures                                                        Result
============ ============================================================== ======
flat-timing  ``func`` SS: setup -30.0 ps (TNS -1,331.7 ps), hold met.       fail
             ``func`` FF and ``shift`` FF: hold -2.3 ps (TNS -19.9 ps),
             setup met. ``shift`` SS: met
clock-tree   slice at SS: 11,916 sinks, 273.4 to 298.4 ps, skew 25.0 ps;    pass
             at FF 146.6 to 165.6 ps, skew 19.0 ps. Top at SS: 10,167
             sinks, 312.1 to 387.5 ps, skew 75.4 ps; across the hierarchy
             57,831 sinks, 312.1 to 412.9 ps, skew 100.8 ps. At FF:
             top 187.0 to 225.1 ps (38.1 ps), across 187.0 to 247.8 ps
             (60.8 ps). No limit is set, and the SDC sets no clock-path
             slew limit
ir-split     VDD 0.823% + 1.481% = 2.304%, VSS 0.782% + 1.532% = 2.315%,   pass
             against 3%
============ ============================================================== ======

The flat misses that were read are port paths, and they come from the port budgets'
reference. The budgets count from the mean clock arrival at the registers.
The top's own timing takes the top's registers, and the flat design takes
all of them, the slices' included. The top's tree leaves the slices'
registers 42 to 55 ps after the top's mean at SS and 21 to 30 ps after it at
FF (``runs/route_top.rst``), so the flat mean lies later. Inputs then get
less of the cycle: at SS the host inputs into ``u_ingress`` miss by up to
30.0 ps and the ``dram*_req_ready`` inputs into the slices by up to 14.8 ps.
Outputs get a later hold window: at FF ten ``host_rsp_data`` outputs miss
hold by up to 2.3 ps. The reports list the worst 20 to 30 paths of each
session, and every failing one among them is a port path; paths beyond
those were not read. The cure lies
in the tree, whose evening out should put the slices' registers on the
top's mean, not after it. It was not made this time. A trial of the two
routing stages on a scratch copy of run 11, with the tree evened out for
skew alone (no skew spent on data paths), left the slices' clock pins at
about 109 ps at SS, close to the root, and their registers 56 ps after a top
mean that had moved to 340 ps. The slices' own insertion of about 290 ps at
SS sets that floor, so the cure needs a longer tree at the top or a shorter
one in the slice.

Runs on the rebuilt layouts
---------------------------

On the layouts of the release run (slice layout 6, top route-top-12, both
byte for byte those that make-signoff-2 built) and with the sign-off
command's extraction, the three targets pass:

============ ================================================================ ======
Target       Figures                                                          Result
============ ================================================================ ======
flat-timing  ``func`` SS: setup +19.2 ps, hold +24.6 ps. ``func`` FF: setup   pass
             +144.8 ps, hold +9.4 ps. ``shift`` SS: setup +40.2 ps.
             ``shift`` FF: hold +8.4 ps
clock-tree   slice at SS 196.0 to 216.7 ps, skew 20.7 ps; top's own sinks     pass
             333.3 to 357.9 ps, skew 24.7 ps; across the hierarchy 333.3 to
             361.6 ps, skew 28.3 ps (32.0 ps at FF); worst clock-network slew
             50.9 ps at SS, against 60 ps
ir-split     VDD 0.679% + 1.469% = 2.148%, VSS 0.611% + 1.520% = 2.131%,      pass
             against 3%
============ ================================================================ ======

``runs/closure.rst`` gives the changes that brought these figures. The worst
paths across a slice's edge are the ``dram*_req_ready`` inputs for setup
(39.3 ps and more of slack at SS, about 257 ps at FF) and the DRAM read data
and acknowledge inputs into ``u_response`` for hold (18.8 ps and more at FF).

Clock-tree limits and slew
--------------------------

The clock-tree check holds each level to the limits derived in the Lumby-ULE
design plan (Clock tree limits). They are make variables with these
defaults, in ps, held at every corner and in both modes:

=============== =============================== ==================================
Scope           Skew                            Insertion
=============== =============================== ==================================
Slice           ``CLOCK_SKEW_LIMIT_SLICE`` 30   ``CLOCK_INSERTION_LIMIT_SLICE`` 230
Top's own sinks ``CLOCK_SKEW_LIMIT_TOP`` 30     ``CLOCK_INSERTION_LIMIT_TOP`` 400
Flat design     ``CLOCK_SKEW_LIMIT_FLAT`` 60    ``CLOCK_INSERTION_LIMIT_FLAT`` 400
=============== =============================== ==================================

The top's limits apply to ``pclk`` too. A limit that is empty or not a
number fails the session. The runs below on the old trees were judged
against the first insertion limits of 190, 300 and 300 ps, which gave the
top's tree no room to reach the slices' clock pins before their registers;
the plan's split of the spine crossing now gives 40 ps to the derates'
charge, so 400 ps across the hierarchy and 230 ps for the slice.

The slew is read at every pin that a clock passes through (the clock port,
the inputs and outputs of buffers and clock gates, and register and memory
clock pins), rise and fall, from the late analysis. The flat session reads every such pin inside the slices too. The
slices' clock pins are hierarchical and have no slew of their own, so each is
reported by the load behind it, the slice's root buffer ``clkbuf_0_clk``. A clock gate's
enable is a data pin and is not read. The limit is the one that the timer
holds: each session writes the constraints back from the timer
(``MODE_CORNER.sdc`` beside the summary) and reads the ``-clock_path``
limits of every clock from that copy, by edge. A clock without such a limit,
a clock network with no pins beyond its port, and a pin without a slew each
fail. The timer's own slew check on the same sessions found the same number
of violations, 24 in the slice and 464 in the flat design at SS.

The runs on the layouts of the last sign-off read the slice from
``build/signoff/ule_slice_full`` (``CHECK_SLICE_LAYOUT``, since
``build/ule_slice`` held no finished layout while its tree was rebuilt) and
the top from ``build/ule_top`` with the sign-off run ``ule_top_full``. They
took 12 s for the slice's six sessions and 93 s for the top's. ``shift``
gave the same figures as ``func``, and both fail:

========= ====== ============== ========= ===================== ========== ============================
Scope     Corner Insertion (ps) Skew (ps) Worst slew, rise/fall Pins over  Faults
                                          (ps)                  60 ps
========= ====== ============== ========= ===================== ========== ============================
ule_slice SS     298.4          25.0      74.1 / 56.5           24         insertion, slew
ule_slice TT     213.2          20.1      48.8 / 40.1           0          insertion
ule_slice FF     165.6          19.0      37.3 / 36.3           0          none
ule_top   SS     387.5          75.4      212.5 / 157.9         368        skew, insertion, slew
ule_top   TT     281.9          51.1      142.1 / 115.9         57         skew, slew
ule_top   FF     225.1          38.1      107.5 / 94.5          17         skew, slew
across    SS     412.9          100.8     212.5 / 157.9         464        skew, insertion, slew
across    TT     306.7          75.8      142.1 / 115.9         57         skew, insertion, slew
across    FF     247.8          60.8      107.5 / 94.5          17         skew, slew
========= ====== ============== ========= ===================== ========== ============================

The top's worst pins are the inputs of the 15 leaf buffers on
``clknet_0__11755_``, which the clock gate ``u_decide.u_read_icg.u_cell``
(``ICGx4_ASAP7_75t_R``) drives alone::

  clk slew over: 212.5 ps rise, 157.9 ps fall at clkbuf_leaf_14__11755_/A
  clk slew over: 212.3 ps rise, 157.6 ps fall at clkbuf_leaf_0__11755_/A

In the slice the worst pins are a memory clock buffer and the leaf buffers
beside it (``memory_clock5794/Y`` at 74.1 ps, ``clkbuf_leaf_69_clk/A`` at
67.3 ps). The slices' clock pins see 30.0 to 33.2 ps at SS, and ``pclk``
stays under 32.1 ps. The skew and insertion misses are those of the old
trees, which the rebuilt trees must cure. The top has not been checked on a
rebuilt tree.

The rebuilt slice that ``build/ule_slice`` held at 23:59, timed with the
layout flow's own extraction (no sign-off run had extracted it yet), fails as
well, on insertion at SS and TT and on slew at SS:

========= ====== ============== ========= ===================== ==========
Scope     Corner Insertion (ps) Skew (ps) Worst slew, rise/fall Pins over
                                          (ps)                  60 ps
========= ====== ============== ========= ===================== ==========
ule_slice SS     249.7          19.4      62.5 / 49.3           18
ule_slice TT     194.9          16.4      45.5 / 40.7           0
ule_slice FF     166.1          16.4      41.0 / 41.0           0
========= ====== ============== ========= ===================== ==========

The sections below record the first runs, on an earlier top.

Inputs
------

Each level's netlist and parasitics come from the sign-off run whose copy
of the DEF is byte for byte the layout's ``final.def``
(``build/signoff/LEVEL*/layout/final.v`` and ``parasitics/CORNER.spef``).
Where no such run exists, the layout flow's own ``final.v`` and
``final.spef`` are read, and the summary says which was used. The slice's
SPEF is read once for each of ``u_slice0`` to ``u_slice3`` with ``-path``.
The design is linked from Liberty alone, the top's SDC is read with
``SIGNOFF_MODE`` set, and the clocks are propagated. With
``CHECK_STAGE=latest``, a level that has no finished layout yet is read from
its latest database from the clock tree on, with parasitics estimated from
the placement (or extracted, for a routed one), and the summary marks that
level NOT FINAL.

The runs recorded here read:

========= ========================================================= ==========================
Level     Netlist and parasitics                                    Source
========= ========================================================= ==========================
ule_slice ``build/ule_slice/final.def`` (routed), through the       sign-off extraction
          sign-off run ``build/signoff/ule_slice_full``
ule_top   ``build/checks_timing/snapshot_top_1448``, a copy of       layout flow's extraction
          ``final.v`` and ``final.spef`` of the routed top in
          ``build/be_top_scratch/ule_top`` (finished 14:48, built
          on the slice's routed views)
========= ========================================================= ==========================

``build/ule_top`` held no routed top when these checks were run (the
placement only, and for a while a clock-tree database), so the default
``make flat-timing`` fails there, as it should::

  fault: could not run: ule_top has no routed netlist and SS parasitics: neither a sign-off
  run of build/ule_top/final.def nor build/ule_top/final.v with final.spef

The routed results below were obtained with
``CHECK_TOP_LAYOUT=build/checks_timing/snapshot_top_1448``. Development runs
with ``CHECK_STAGE=latest`` on an earlier ``build/ule_top/7_cts.odb``, placed
on the slice's placed abstract and since removed, gave a setup slack of
-170 ps at SS in ``func``, on DRAM read data that passed the top's and the
slice's hold buffers in turn. The routed top has no such path among its
worst. The same mode on a copy of the routed run's ``7_cts.odb``
(``demo/top_cts``) gave -73.5 ps at SS in ``func``.

Flat timing
-----------

Four sessions took about a minute in all (``make flat-timing``).

====== ====== ============== ============== =========== =========== =======
Mode   Corner Setup WNS (ps) Setup TNS (ps) Hold WNS    Hold TNS    Verdict
====== ====== ============== ============== =========== =========== =======
func   SS     -44.7          -909.9         0.0         0.0         FAIL
func   FF     0.0            0.0            0.0         0.0         PASS
shift  SS     -2,527.3       -4,687.1       -77.4       -394.1      FAIL
shift  FF     -2,301.1       -4,378.7       -50.9       -259.5      FAIL
====== ====== ============== ============== =========== =========== =======

The worst setup slack in ``func`` at FF is 112.6 ps and the worst hold slack
7.6 ps (``dram3_req_ready`` into ``u_slice3/u_port``). No net lacks
parasitics and no cell lacks a timing model.

In ``func`` at SS the failing endpoints are the host input ports, against
-23.2 ps (TNS -26.3 ps) in the top's own flow timing with the slices'
views::

  host_rsp_ready -> u_egress.u_icg.u_cell (gating check)   -44.7
  host_rsp_ready -> u_egress.last[2]                       -24.6
  host_req_tid[5] -> u_ingress.g_entry[1].tid[5]           -14.4

The port budgets count from the mean clock arrival at the registers. In a
flat session that mean takes in the slices' 47,000 registers, which the top's
tree clocks later than its own 9,567 sinks, and the reference register
becomes a slice register, so every port path loses the difference against
the top-level view. The paths that cross a slice boundary all meet at SS,
the worst by 52.2 ps (``dram1_req_ready`` into ``u_slice1/u_port``). Three
routed tops of the same afternoon show the effect:

============ ================= ================= ===================== ==============
Routed top   Top's own mean    Mean of all sinks Top flow, setup WNS   Flat, setup WNS
             at SS (ps)        at SS (ps)        at SS (ps)            at SS (ps)
============ ================= ================= ===================== ==============
14:24        459.1             484.1             -16.3                 -58.4
14:39        480.1             488.3             -35.4                 -40.5
14:48        419.9             440.5             -23.2                 -44.7
============ ================= ================= ===================== ==============

In ``shift`` two kinds of path fail. Setup fails between ``scan_in[39]`` and
``scan_out[39]`` and the ``pclk`` chain, whose port delays are given against
``clk``, so that the SDC's 1 ns bound between the two clocks applies to a 3 ns
port delay (-2,527.3 ps at SS). Hold fails from the scan inputs into the
first flop of a chain, in the slices (``scan_in[24]`` into ``u_slice3``,
-77.4 ps) and in the top (``scan_in[34]`` into ``u_regs``, -50.8 ps). The
port's zero minimum delay is counted from a slice register whose early
arrival (408.4 ps) lies up to 72 ps before the late arrival at the chain
head, and no delay stands between the port and the chain head.

Clock trees
-----------

Insertion is counted from the level's clock port to every register clock
pin and memory clock pin, with the SDC's driving cell at the port, midway
between the early and late arrival so that the symmetric 5% derates cancel.
Skew is the latest minus the earliest. ``shift`` gave the same figures as
``func``. No limit was given, so every session passed. The SDC sets no
clock-path transition limit, so the slew along the trees was not judged.

========== ===== ====== ======= ======= ======= ======= ========
Level      Clock Corner Sinks   Min     Mean    Max     Skew
========== ===== ====== ======= ======= ======= ======= ========
ule_slice  clk   SS     11,738  310.1   318.0   333.7   23.6
ule_slice  clk   TT     11,738  214.1   224.6   234.1   20.0
ule_slice  clk   FF     11,738  159.1   172.1   182.0   22.9
ule_top    clk   SS     9,567   391.8   419.9   464.2   72.4
ule_top    clk   TT     9,567   286.4   309.6   333.7   47.4
ule_top    clk   FF     9,567   229.1   249.0   264.5   35.4
ule_top    pclk  SS     85      95.7    96.3    97.0    1.3
across     clk   SS     56,519  391.8   440.5   464.2   72.4
across     clk   TT     56,519  286.4   322.7   337.8   51.4
across     clk   FF     56,519  229.1   257.1   271.0   41.9
========== ===== ====== ======= ======= ======= ======= ========

Across the hierarchy the top reaches each slice's first clock cell at 152.8 to
159.8 ps at SS, and the slice's own tree adds 280.5 to 304.6 ps, so the
slices' registers lie at about 433 to 464 ps, in the late part of the top's
own spread (``u_ingress`` at 391.8 ps, ``u_decide`` at 464.2 ps). The slice's
standalone figures are about 30 ps longer than its own share in the flat
design, because they count from its port through the SDC's driving cell to its
first clock cell (27 ps at SS), a stretch that the flat design gives to the
top.

IR split
--------

``make ir-split`` could not be run on real figures. The slice's sign-off run
had not reached its ``ir`` check when this record was written, and the top
has no sign-off run, so the target fails::

  fault: ule_slice: no sign-off report with an ir check of build/ule_slice/final.def under build/signoff
  fault: ule_top: no layout at build/ule_top/final.def

Checks seen to fail
-------------------

Every bad input was built under ``build/checks_timing/demo/``, and those of
the clock-tree check under ``build/clock_check/demo/``, where each was run in
``func`` at SS alone (``CHECK_MODES=func CLOCK_CORNERS=SS``) on the layouts of
the last sign-off.

===================================================== ===================================================
Input                                                 Result
===================================================== ===================================================
Slice SPEF cut after 31,257 of its 52,791 nets        FAIL in every session: ``78012 loaded nets have
                                                      no parasitics``, and hold slack fell to -128 ps
Slice SPEF cut in the middle of a line                FAIL in every session: ``could not run: STA-1670``
                                                      (syntax error at line 1,234,923)
Sign-off run with ``SS.spef`` only, no flow SPEF      SS sessions timed as above, FF sessions FAIL:
                                                      ``ule_slice has no routed netlist and FF
                                                      parasitics``
No routed top under ``build/ule_top``                 FAIL, as quoted above
Slice limits 26 ps skew and 300 ps insertion, SDC   clock-tree-slice PASS at SS, worst slew 74.1 ps
with a clock-path limit of 80 ps
Slice limits 24 ps and 290 ps, SDC limit 70 ps        clock-tree-slice FAIL at SS: ``skew 25.0 ps is
                                                      over 24 ps``, ``insertion 298.4 ps is over 290
                                                      ps``, ``1 of 13095 clock-network pins of clk
                                                      are over the slew limit``
SDC with 80 ps on rising and 50 ps on falling edges   clock-tree-slice FAIL at SS, 17 pins over on the
                                                      fall (56.5 ps at ``memory_clock5794/Y``)
SDC without a clock-path limit                        clock-tree-slice FAIL: ``the constraints set no
                                                      clock-path transition limit on clk``
``CLOCK_SKEW_LIMIT_SLICE=`` (empty)                   clock-tree-slice FAIL: ``CLOCK_SKEW_LIMIT_SLICE
                                                      is '', not a limit in ps``
Top limits 80 and 400 ps, flat 110 and 420 ps, SDC    clock-tree-top PASS at SS
limit 220 ps
Top skew 75 ps, flat insertion 410 ps, SDC limit      clock-tree-top FAIL at SS: ``ule_top clk skew
200 ps                                                75.4 ps is over 75 ps``, ``across clk insertion
                                                      412.9 ps is over 410 ps``, ``16 of 63436
                                                      clock-network pins of clk are over the slew
                                                      limit``
Reports with the slice's VDD at 1.4% and the top's    ir-split FAIL: the slice over its 1% share, VDD at
at 1.7%                                               3.1% in all
The same with the slice's VDD at 0.8%                 ir-split PASS, 2.5% on VDD and 1.72% on VSS
A top report without a VSS drop                       ir-split FAIL: ``has no ir drop for VSS``
A slice report of another DEF                         ir-split FAIL: ``no sign-off report with an ir
                                                      check of build/ule_slice/final.def``
===================================================== ===================================================

The IR reports were written by hand in the format of the sign-off command's
``report.json``, with the sum of the real slice DEF, so that only the drops
decide.

Open points
-----------

The demonstrations that need a top read the routed top of 14:24
(``snapshot_top_1424``), and the other two tops were copied as
``snapshot_top_1439`` and ``snapshot_top_1448``. The results rest on a copy of a routed top from a
scratch folder, timed with the flow's own extraction, and must be repeated
on ``build/ule_top`` and on sign-off parasitics of both levels once they
exist. The IR split has run only on hand-written reports. Coupling
capacitance is grounded, so crosstalk is not seen. The shift-mode port
delays of the ``pclk`` chain are for the constraints to settle.

Parasitic correlation
=====================

The layout flow prices wires in three ways: from the placement (Steiner
trees with a resistance and capacitance per um), from the global routes
(length per routing layer and vias), and by extraction of the routed
wires. Sign-off extracts every routed layout again with OpenROAD and the
platform's ``rcx_patterns.rules``. This record compares the three with
sign-off's extraction net by net on both levels, gives the causes of the
differences, and records the settings that were fitted to remove them.

Method
------

``make rc-correlation`` opens each level's ``8_groute.odb`` in the router
with the level's own constraints and wire values at SS, writes the
placement and global-route estimates as SPEF, and compares them, with the
flow's ``final.spef``, against sign-off's ``parasitics/SS.spef`` of the
same layout (``RC_SIGNOFF_SLICE`` and ``RC_SIGNOFF_TOP`` name the sign-off
folders, by default the whole runs under ``build/signoff/``). Only nets
present in the routed DEF and in all four SPEF files, with routed wire and
capacitance at sign-off, are counted. The lengths per routing layer and the
vias per cut layer come from the routes of ``final.def``. A net's
capacitance is the total of its ``*D_NET`` line (ground and coupling) and
its resistance the sum of its resistors. The target stops on a missing
file, an unparsed SPEF or DEF line, or fewer than 100 common nets.

The nets are put into classes by the slice's port names, which are the
same at both levels: at the slice its ports, at the top the pins of
``u_slice0`` to ``u_slice3``. The first rule that matches wins.

===================== ==============================================================
Class                 Nets
===================== ==============================================================
clock                 ``USE CLOCK`` in the routed DEF (tree and gated clock nets)
spine broadcast       connected to a ``req_*`` port or slice pin other than ``req_credit``
responses and credits connected to an ``rsp_*`` port or slice pin, or to ``req_credit``
short local           other nets with less than 20 um of routed wire
other                 the remaining nets
===================== ==============================================================

At the top only the last net before each slice pin is counted as spine or
response, not the buffer tree behind it.

``make rc-fit`` fits new wire values from the comparisons of both levels
and writes ``flow/rc_layers.tcl``. Per routing layer, the resistance and
capacitance per um and the resistance of each via are a non-negative least
squares fit of sign-off's per-net totals to the routed lengths and via
counts, so long nets weigh most. The signal and clock wire values of the
placement estimate are the values in force scaled by the least-squares
ratio of sign-off's totals to the placement estimate's, clock nets apart.

``make rc-slacks`` times each routed level in the router at SS (setup) and
FF (hold) in the ``func`` mode on its own ``final.spef``, and compares the
slack at sign-off's 100 worst endpoints of each check (sign-off's
``timing/func/CORNER/sta.tsv``).

Extraction
----------

On the release 1.0 slice the flow's extraction read a median of 13.5%
more capacitance per net than sign-off's, and 1.9% less resistance. The
causes were sought one at a time, on the same routed database.

=================================================== ================= ===============
Extraction of the release 1.0 slice                 C per net, median R per net, median
=================================================== ================= ===============
The router, as in release 1.0                       +13.5%            -1.9%
The router, with sign-off's cut resistances and     +13.5%            -1.9%
corner
The router, from the DEF that sign-off reads        +13.5%            -1.9%
The router's older extraction engines               +8.4%             -1.3%
The router, with a narrower reach of coupling or    +5.3%             -1.9%
of the surroundings
OpenROAD, without cut resistances or corner         0.0%              -58%
OpenROAD, with sign-off's cut resistances and       0.0%              0.0%
corner (the hand-off extraction)
=================================================== ================= ===============

Both extract with the same rules file, which holds a single model, so the
corner that sign-off defines on it (model 0) is the one that the router
took by default. Sign-off sets the resistance of every cut layer (V1 to V3
17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3, V0 0). The router
took V1 to V8 from the technology LEF, which holds the same values, and
guessed V9, which the LEF lacks. Neither change moved the slice, which has
no wires above M7. OpenROAD without the cut resistances extracts the same
capacitance but prices every via at 0 ohm, because a database read from DEF
carries no cut resistance. The whole capacitance difference is in the
router's own extraction engine. It keeps 21.2 pF of the slice's 70.7 pF as
couplings and the rest to ground, where sign-off keeps 33.0 of 65.4 pF as
couplings, and both timers ground the couplings. The router's options that
narrow the reach of coupling or the depth of the surroundings took the
median down to 5%, but with a spread of -5% to +24% (10th to 90th
percentile), and none of its settings matched sign-off.

The flow therefore hands on an extraction that OpenROAD makes, from the
saved ``final.def``, with sign-off's rules, cut resistances and corner
(``flow/rc_extraction.tcl`` and ``flow/rc_handoff.tcl``). On the rebuilt
layouts ``final.spef`` equals sign-off's ``SS.spef`` on every net. The
extractions inside the routed stages, on which repair works, stay with the
router, now with the same cut resistances and corner, and read about 13%
more capacitance than sign-off.

Estimates
---------

The fit used 89,023 nets of the release 1.0 layouts (43,630 of the slice,
45,393 of the top). The platform's table, which release 1.0 used, is
given beside it. Resistance is in ohm per um, capacitance in fF per um.

===== ============= ============= =========== ===========
Layer R, platform   R, fitted     C, platform C, fitted
===== ============= ============= =========== ===========
M2    46.2          29.7          0.185       0.184
M3    36.3          31.3          0.154       0.130
M4    20.3          18.0          0.189       0.163
M5    19.3          19.0          0.172       0.153
M6    11.9          11.9          0.176       0.172
M7    12.5          12.5          0.147       0.162
===== ============= ============= =========== ===========

=== ================ =============
Cut R, platform, ohm R, fitted, ohm
=== ================ =============
V1  17.2             17.6
V2  17.2             17.8
V3  17.2             17.7
V4  11.8             12.2
V5  11.8             12.2
V6  8.2              8.6
=== ================ =============

The fitted vias come out about 0.4 ohm above sign-off's cut resistances.
The difference was not traced. It is resistance that the routed lengths
per layer do not account for.
No signal wire runs on M1, M8 or M9, so those layers are not set, and the
top keeps its own resistance on M8 and M9 for drop analysis. The clock value
does not move the trees: the router prices a tree's wires by the layers they
will take, and a slice and a top built with ``set_wire_rc -clock -layer M5``
in place of the fitted clock value came out the same.

============ =============== ============= ============== ============
Wire         R, release 1.0  R, fitted     C, release 1.0 C, fitted
============ =============== ============= ============== ============
signal       32.3            28.1          0.173          0.165
clock        19.3 (M5)       24.9          0.172 (M5)     0.146
============ =============== ============= ============== ============

Residuals
---------

Per-net capacitance against sign-off, in percent: median, and 10th to
90th percentile. Before is release 1.0 (its layouts, estimates with the
platform's table, the router's extraction). After is the rebuilt layouts
with the fitted values and the hand-off extraction.

=====================  ==========  ==================  ==================  ====================  ===================  ==================  =================
ule_slice              nets after  Placement, before   Placement, after    Global route, before  Global route, after  Extraction, before  Extraction, after
=====================  ==========  ==================  ==================  ====================  ===================  ==================  =================
all                    42957       +19.7 (-7 to +59)   +13.2 (-12 to +52)  +22.1 (-2 to +57)     +9.7 (-13 to +44)    +13.5 (+5 to +32)   +0.0 (+0 to +0)
spine broadcast        645         +36.4 (+23 to +59)  +29.0 (+16 to +51)  +28.6 (+13 to +47)    +12.9 (-3 to +31)    +7.8 (+3 to +14)    +0.0 (+0 to +0)
responses and credits  269         +3.4 (-12 to +27)   +17.8 (-11 to +58)  +6.3 (-9 to +31)      +5.2 (-16 to +35)    +5.0 (+3 to +7)     +0.0 (+0 to +0)
clock                  546         +24.2 (+10 to +39)  +15.6 (+1 to +29)   +32.8 (+22 to +44)    +19.5 (+9 to +30)    +11.9 (+3 to +22)   +0.0 (+0 to +0)
short local            35494       +21.0 (-6 to +63)   +14.8 (-11 to +55)  +23.4 (-2 to +62)     +11.2 (-12 to +48)   +15.4 (+7 to +34)   +0.0 (+0 to +0)
other                  6003        +9.1 (-14 to +35)   +2.3 (-17 to +29)   +14.1 (-3 to +34)     +1.8 (-15 to +20)    +6.1 (+1 to +10)    +0.0 (+0 to +0)
=====================  ==========  ==================  ==================  ====================  ===================  ==================  =================

=====================  ==========  ==================  ==================  ====================  ===================  ==================  =================
ule_top                nets after  Placement, before   Placement, after    Global route, before  Global route, after  Extraction, before  Extraction, after
=====================  ==========  ==================  ==================  ====================  ===================  ==================  =================
all                    45686       +14.9 (-17 to +64)  +12.3 (-19 to +60)  +23.8 (-1 to +62)     +13.1 (-10 to +51)   +13.2 (+5 to +35)   +0.0 (+0 to +0)
spine broadcast        2496        +14.0 (-20 to +61)  +5.3 (-22 to +52)   +12.9 (-8 to +36)     +1.9 (-17 to +24)    +6.8 (+1 to +11)    +0.0 (+0 to +0)
responses and credits  1076        +16.1 (-3 to +36)   +9.7 (-13 to +27)   +20.0 (-3 to +41)     +6.1 (-13 to +28)    +7.4 (+4 to +11)    +0.0 (+0 to +0)
clock                  608         +19.3 (+2 to +32)   +14.5 (+1 to +25)   +32.3 (+16 to +44)    +19.3 (+8 to +30)    +15.2 (+4 to +23)   +0.0 (+0 to +0)
short local            32980       +18.6 (-9 to +69)   +16.4 (-12 to +64)  +28.8 (+1 to +72)     +17.0 (-8 to +59)    +17.7 (+8 to +41)   +0.0 (+0 to +0)
other                  8526        -0.8 (-35 to +48)   -3.9 (-42 to +39)   +15.2 (-3 to +41)     +4.6 (-11 to +29)    +7.6 (+2 to +14)    +0.0 (+0 to +0)
=====================  ==========  ==================  ==================  ====================  ===================  ==================  =================

The summed capacitance of each class, against sign-off's sum:

=====================  ==========  =================  ================  ====================  ===================  ==================  =================
ule_slice              nets after  Placement, before  Placement, after  Global route, before  Global route, after  Extraction, before  Extraction, after
=====================  ==========  =================  ================  ====================  ===================  ==================  =================
all                    42957       +10.0              +4.4              +15.7                 +3.4                 +7.9                +0.0
spine broadcast        645         +34.9              +27.9             +27.9                 +12.4                +7.3                +0.0
responses and credits  269         +0.8               +2.9              +5.3                  -3.1                 +5.2                +0.0
clock                  546         +22.2              +15.2             +32.6                 +19.4                +10.3               +0.0
short local            35494       +13.7              +8.0              +19.0                 +6.5                 +12.6               +0.0
other                  6003        +7.0               +1.3              +12.7                 +0.5                 +5.7                +0.0
=====================  ==========  =================  ================  ====================  ===================  ==================  =================

=====================  ==========  =================  ================  ====================  ===================  ==================  =================
ule_top                nets after  Placement, before  Placement, after  Global route, before  Global route, after  Extraction, before  Extraction, after
=====================  ==========  =================  ================  ====================  ===================  ==================  =================
all                    45686       +2.8               -2.4              +15.2                 +4.7                 +8.2                +0.0
spine broadcast        2496        +11.1              +5.3              +10.8                 +0.1                 +5.8                +0.0
responses and credits  1076        +13.8              +6.4              +8.1                  -1.5                 +5.5                +0.0
clock                  608         +15.6              +12.1             +29.4                 +17.6                +12.8               +0.0
short local            32980       +15.6              +11.9             +22.1                 +12.1                +14.5               +0.0
other                  8526        -3.3               -8.6              +14.4                 +4.2                 +7.3                +0.0
=====================  ==========  =================  ================  ====================  ===================  ==================  =================

In sum over all nets the global-route estimate came from 15% above
sign-off to 3% (slice) and 5% (top), and the placement estimate to within
5% on both levels. The medians stay 10 to 13% high, because most nets are
short, and a short net's estimate carries a fixed part (pin access and
vias) that a price per um cannot follow. The fit weighs the long nets,
whose wires set the delay. The slice's spine broadcast and the clock nets
stay high in both estimates. The clock nets are routed with the tree's
wider spacing rule, which couples less than the signal wires that the layer
values were fitted on, and the router prices clock trunks by layer, not by
the clock wire value. The placement estimate of the slice's responses and
credits moved from +3% to +18% in median (269 nets), which was not looked
into.

Timing
------

The routed stages time their layouts in the router with the sign-off
constraints, on ``final.spef`` in the finishing stage. ``make rc-slacks``
compares that timing with sign-off's on sign-off's 100 worst endpoints of
each check, in the ``func`` mode. Differences are the flow's slack minus
sign-off's, in ps.

======= ============ =========================== ========== ============ ======== ============== ===========
Level   Check        Layout and session          Worst,     Worst,       Median   Range          Within 5 ps
                                                 flow       sign-off
======= ============ =========================== ========== ============ ======== ============== ===========
slice   setup at SS  release 1.0                 35.9       37.1         -0.4     -3.3 to +1.4   100
slice   hold at FF   release 1.0                 10.7       10.3         +0.3     -0.6 to +1.7   100
top     setup at SS  release 1.0                 21.9       24.7         -4.3     -11.7 to -1.3  64
top     hold at FF   release 1.0                 9.9        9.3          +0.8     -0.4 to +1.6   100
top     setup at SS  release 1.0, sign-off's     24.6       24.7         -0.1     -4.9 to 0.0    100
                     SPEF read by the router
slice   setup at SS  rebuilt                     45.5       45.1         +0.4     +0.4 to +0.4   100
slice   hold at FF   rebuilt                     9.5        9.5          0.0      0.0 to 0.0     100
top     setup at SS  rebuilt                     26.3       11.7         -0.3     -0.4 to +140.5 93
top     hold at FF   rebuilt                     9.6        9.5          0.0      -0.1 to +0.1   100
top     setup at SS  rebuilt, slice hand-off     11.8       11.7         -0.3     -0.4 to +0.4   100
                     views
top     hold at FF   rebuilt, slice hand-off     9.6        9.5          0.0      -0.1 to +0.1   100
                     views
======= ============ =========================== ========== ============ ======== ============== ===========

In release 1.0 the top read its setup up to 11.7 ps worse than sign-off,
on the extra capacitance of the router's extraction. The same session on
sign-off's SPEF agreed within 5 ps, so the wires were the whole cause. On
the rebuilt layouts the hand-off extraction brings every endpoint within
0.4 ps but seven. Those seven end at ``u_slice3/req_data`` pins, and the
flow reads them 136 to 141 ps better than sign-off. The top's layout
sessions read the slice's abstract timing view, which is written after the
slice's placement (``build/ule_slice/ule_slice_SS.lib``), while sign-off
reads the hand-off view of the routed slice (``views/ule_slice_SS.lib``).
Timed on the hand-off views, the top agrees with sign-off within 0.4 ps on
all 100 endpoints of both checks. The remaining difference is therefore in
the slice's timing view, not in the wires, and the top's flow does not see
its worst setup path (11.7 ps at sign-off, 26.4 ps in the finishing stage).
The 0.4 ps that the slice reads better everywhere is in its port budgets,
which count from a mean clock arrival taken on slightly different
parasitics.

Release 1.1
-----------

On release 1.1's layouts (make-signoff-3, commit 1b42b02) the comparison
was made again by the release run's ``make rc-correlation`` and ``make
rc-slacks`` on its own sign-off runs. The hand-off SPEF equals sign-off's
extraction on every net at both levels, and the flow's routed timing on it
agrees with sign-off's within 1.7 ps on all 100 worst endpoints of each
check.

=========== ============================ ============================ ===========
Level       Per-net C, median (10th to   Per-net C, median (10th to   Hand-off
            90th), placement estimate    90th), global-route estimate extraction
=========== ============================ ============================ ===========
ule_slice   +13.2% (-12.2 to +50.8)      +9.7% (-12.4 to +43.5)       +0.0%
ule_top     +9.1% (-18.3 to +59.3)       +14.1% (-9.5 to +51.0)       +0.0%
=========== ============================ ============================ ===========

The summed capacitance of all nets of the top is 0.5% under sign-off's in
the placement estimate and 4.1% over it in the global-route estimate.

======= ============ ========== ============ ==================== ===========
Level   Check        Worst,     Worst,       Flow minus sign-off, Within 5 ps
                     flow (ps)  sign-off     median and range
======= ============ ========== ============ ==================== ===========
slice   setup at SS  24.9       25.5         +0.7 (-1.0 to +0.8)  100
slice   hold at FF   11.5       11.4         0.0 (0.0 to 0.0)     100
top     setup at SS  2.8        3.3          -0.6 (-1.7 to -0.6)  100
top     hold at FF   10.5       10.7         0.0 (-0.2 to 0.0)    100
======= ============ ========== ============ ==================== ===========

The top is laid out on the routed slice's hand-off views in the release run,
so the seven endpoints that the layout read 136 to 141 ps better than
sign-off on the placement-stage abstract (above) agree here. The estimates'
medians stay 9 to 14% high for the reason given under Estimates, and no
per-um value can remove that part.

Layouts
-------

The slice was rebuilt from its netlist, from the floorplan on. The top
was synthesized again, because its synthesis reads the slice's new abstract
view, and laid out on the slice's new views. Worst slack in ps at the end
of each stage, setup at SS and hold at FF (``reports/STAGE_summary.rpt``,
and setup alone from the placement log for ``6_place``), then sign-off's
``func`` timing of the finished layout:

============= ============== ============== ============== ==============
Stage         Slice, before  Slice, after   Top, before    Top, after
============= ============== ============== ============== ==============
6_place       50.5           41.7           78.2           81.7
7_cts         37.5 / -37.6   56.9 / -35.0   29.5 / -34.4   37.8 / -36.7
7_shift                                     58.6 / 10.0    24.5 / 10.0
8_groute      30.3 / 10.8    44.5 / 10.1    -39.8 / 10.5   34.6 / 10.1
9_route       35.5 / 10.7    44.1 / 9.6     21.3 / 8.7     24.4 / 9.8
9_shift                                     29.9 / 7.0     93.3 / 5.5
final         31.0 / 10.7    45.1 / 9.5     21.8 / 9.9     26.4 / 9.6
sign-off      37.1 / 10.3    45.1 / 9.5     24.7 / 9.3     11.7 / 9.5
sign-off,     6524 / 10.3    6529 / 9.5     40.1 / 8.4     111.7 / 5.5
shift
============= ============== ============== ============== ==============

The ``9_shift`` stage times the shift mode. The top's shift-mode hold at
FF fell from 8.4 to 5.5 ps at sign-off, which the flow's own ``9_shift``
stage also reads. Sign-off's timing groups (slack,
clocks, electrical, constraints, exceptions) pass on both rebuilt layouts.
Placed cells by kind (``make cell-count``):

============= ============== ============== ============== ==============
Cells         Slice, before  Slice, after   Top, before    Top, after
============= ============== ============== ============== ==============
placed        46,261         45,790         44,637         44,737
hold          3,400          3,207          3,489          6,556
repair        3,322          3,525          11,850         9,180
clock tree    745            489            670            585
logic         35,026         34,801         21,340         21,128
============= ============== ============== ============== ==============

The fitted clock wire has 15% less capacitance and 29% more resistance
than the M5 value that the tree was estimated with before. The slice's tree came out with a third fewer
buffers, 13 ps less insertion at SS (206.8 against 219.2 ps mean arrival
after global routing) and a sign-off clock check that passes. The top's
hold cells nearly doubled. Most of the increase is in the shift-mode hold
repair after the tree (2,632 cells against 822), where the hold misses
before repair grew from 18.2 to 40.9 ns in sum at SS. The worst, about
40 ps in both, are on paths from input ports. On the new top's tree the
shift-mode hold misses read almost the same with either set of wire values
(39.3 against 39.9 ns in sum at SS), so the increase came with the new tree
and the slice's new views rather than from the estimates directly. Which of
the two caused it was not separated.

Not checked
-----------

- The whole sign-off runs of the rebuilt layouts. Only ``--only timing``
  was run (``build/so_rc_slice`` and ``build/so_rc_top``), which extracts
  afresh and checks slack, clocks, constraints and exceptions. DRC, LVS,
  antennas, power, drop, equivalence and gate-level simulation were not run
  on them.
- The TT corner and the shift mode, in either comparison.
- ``make rc-fit`` itself. The committed ``flow/rc_layers.tcl`` was fitted
  on the release 1.0 comparisons, whose estimates used the platform's table
  and the M5 clock wire, with ``rc_fit.py fit --estimate-file`` naming
  those values. ``make rc-fit`` fits from estimates made with the file in
  force, so its next run starts from the rebuilt layouts.
- The router's extractions inside the routed stages, on which the routed
  repair works, still read 13.2% more capacitance per net (median) than
  sign-off on the rebuilt slice.

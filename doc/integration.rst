Lumby-ULE integration notes
===========================

``ule_top`` is handed to chip integration as a hard block with its four
``ule_slice`` instances inside. It sits between the CXL transaction layer on
its west edge and the four DDR5 channel controllers on its north and south
edges, with the APB register bus and the scan ports on its east edge. Ports,
registers and their outcomes are given in the Lumby-ULE interface
specification. The design, floorplan and budgets are given in the Lumby-ULE
design plan.

Floorplan
---------

The die of ``ule_top`` is 301.536 x 414.72 um. The slice is 148.608 x
149.04 um and is placed four times in a 2x2 array. Each slice's DRAM edge
faces the die edge and its spine edge faces the spine, so the south pair is
mirrored about the x axis.

========== ========== ======= =========== ======================
Instance   Position   Channel Orientation Origin in the DEF (um)
========== ========== ======= =========== ======================
u_slice0   north-west 0       R0 (N)      (0, 261.36)
u_slice1   north-east 1       R0 (N)      (152.928, 261.36)
u_slice2   south-west 2       MX (FS)     (0, 4.32)
u_slice3   south-east 3       MX (FS)     (152.928, 4.32)
========== ========== ======= =========== ======================

The west and east slices stand 4.32 um apart. The spine between the two rows
is 108 um high (y = 153.36 to 261.36 um) and holds the top's logic and its two
memories at the west end. A band of rows 4.32 um high lies between each
slice's DRAM edge and the die edge and holds the buffers and hold cells of
the DRAM ports.

Pins
----

Every signal pin of the slice is on M5. Its power pins are VDD and VSS
straps on M6 across the whole block.

============================================== ============ ===== =====
Slice pins                                     Edge         Layer Count
============================================== ============ ===== =====
``req_*``, ``rsp_*``, ``cmt_*``, ``cfg_*``,    south, spine M5    1,138
``sts_*``, ``scan_*``, ``clk``, ``rst_n``
``dram_*``                                     north, DRAM  M5    614
VDD, VSS                                       whole block  M6
============================================== ============ ===== =====

The slice's edges are named in its own frame. In ``u_slice2`` and
``u_slice3`` the spine edge faces north. The slice's ``clk`` and ``rst_n``
pins lie next to each other near the middle of its spine edge.

The top's pins are on the die edges. Its power pins are 28 vertical straps
on M9 for each of VDD and VSS, 1.6 um wide and running the full height of
the die.

================================================= ============ ======== =====
Top pins                                          Edge         Layers   Count
================================================= ============ ======== =====
``host_req_*``, ``host_rsp_*``, ``clk``,          west         M4, M6   1,154
``rst_n``
``dram0_*``, ``dram1_*``                          north        M5       1,228
``dram2_*``, ``dram3_*``                          south        M5       1,228
``apb_*``, ``scan_en``, ``test_mode``,            east         M4, M6   165
``scan_in``, ``scan_out``
VDD, VSS                                          whole die    M9
================================================= ============ ======== =====

Each ``dramN_`` group lies in line with the pins of its slice, so the top
adds only a short wire to them. Signals route on M1 to M7 and M8 and M9 carry
power only, so no chip signal can be routed over the block.

Clocks
------

============= ====== =================================================================
Pin           Edge   Requirement
============= ====== =================================================================
``clk``       west   1.0 GHz in ``func``, 100 MHz in ``shift``, running through every
                     reset
``apb_pclk``  east   100 MHz, asynchronous to ``clk``, running through every reset
============= ====== =================================================================

Both SDCs limit the transition on every clock path to 60 ps
(``set_max_transition -clock_path``). The trees of both levels are built at
SS to meet it, which leaves margin at TT and FF.

Both trees are built of SLVT buffers under a skew bound, and the RTL's x1
clock gates are sized to ``ICGx4_ASAP7_75t_SL`` before the tree, which takes
two levels out of the gated branches. The slice's tree is built to a 15 ps
bound. The top's tree drives the top's registers and clock gates. Each slice
``clk`` pin has a buffer of its own, whose feed (a net of the top's tree near
the block, or above or below it) and cell are chosen after the tree, so that
the slice's registers at the pin's arrival plus the insertion delay that the
slice's Liberty view gives at the pin's slew land on the mean arrival of the
top's own registers at SS. The slices' feeds are chosen again on the global
routes. These buffers may be SLVT, LVT or RVT cells, because the slower
thresholds give the steps of a few picoseconds that lie between two levels of
the tree. A feed and cell are taken only where the slew at the buffer's
input, at its output and at the pin stays within 50 ps at SS, which leaves
room for routed wires that come out slower than estimated.

Every memory clock pin is gated by its own access: the write and read clocks
of each register file by its write and read enables, and the clock of each
single-port memory by its chip enable. The gate (``ule_icg``) stands inside
the memory's wrapper, its test enable is ``scan_en``, and the memory's own
enables stay connected, so each access happens in the same cycle as with a
free clock. In ``shift`` every memory clock runs. Without a read clock edge
a memory's output holds the last data read. Each gate is an ``ICGx8DC``,
which drives a memory clock pin within the slew aim. In the slice each gate
(``ICGx8DC_ASAP7_75t_SL``) stands at the M5 strap of the cell grid nearest
to its memory's clock pin and stays on the clock net while the tree is
built, so that the tree builder balances the memory behind it with the
registers. In the top each gate takes its clock through a small buffer of
its own, fed after the tree from a net near its memory, with the buffer and
gate chosen so that the memory's clock pin lands on the mean arrival of the
top's registers at SS. The slice holds 17 memory gates and the top two.

Insertion delay is counted from the level's ``clk`` port, with the SDC's
driver, to every register and memory clock pin, midway between the early and
late arrival. Skew is the latest arrival minus the earliest. The limits are
derived in the design plan (Clock tree limits), and ``make clock-tree-slice
clock-tree-top`` fails on any figure over them.

=================== ====== ================= ============ ===== ============
Level               Corner Insertion (ps)    Skew (ps)    Limit Run
=================== ====== ================= ============ ===== ============
ule_slice           SS     193.2 to 207.6    14.4         230   make-signoff-14
ule_slice           FF     124.3 to 143.0    18.7         230   make-signoff-14
ule_top, own sinks  SS     317.1 to 334.8    17.7         400   make-signoff-14
ule_top, own sinks  FF     211.7 to 229.5    17.8         400   make-signoff-14
across the levels   SS     317.1 to 345.9    28.8         400   make-signoff-14
across the levels   FF     211.7 to 241.7    30.0         400   make-signoff-14
=================== ====== ================= ============ ===== ============

The figures are read with the sign-off command's extraction. The skew
limits are 30 ps for each level and 60 ps across the levels. The worst
transition on any pin of the clock networks was 53.7 ps at SS in the top
and 50.3 ps in the slice, against the limit of 60 ps. The slice's sign-off
run gives a mean register arrival of 205.9 ps at SS, 160.7 ps at TT and
137.3 ps at FF.

Port timing budgets
-------------------

Every budget is the delay outside the block, counted from the mean clock
arrival at the level's own registers. The written SDCs name the register
clock pin nearest that mean as the ``-reference_pin`` of each port delay.
Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF. The
uncertainty is 30 ps for setup and 8 ps for hold, and cell and net delays
carry 5% early and late derates (10% on the memories' cells). The minimum
delay of every port is 0 ps.

================================================ ======== =========== ============
Top ports                                        Clock    ``func``    ``shift``
================================================ ======== =========== ============
``host_*``                                       clk      650 ps      3 ns
``dram0_*`` to ``dram3_*``                       clk      450 ps      3 ns
``apb_psel``, ``apb_penable``, ``apb_pwrite``,   pclk     4 ns        4 ns
``apb_paddr``, ``apb_pwdata``, APB outputs
``scan_in[38:0]``, ``scan_out[38:0]``,           clk      not timed   3 ns
``scan_en``, ``test_mode``
``scan_in[39]``, ``scan_out[39]``                pclk     not timed   3 ns
``rst_n``, ``apb_presetn``                       none     1 ns from   1 ns from
                                                          the pin     the pin
================================================ ======== =========== ============

In ``func`` the scan inputs, ``scan_en`` and ``test_mode`` are held at 0 by
case analysis, and ``scan_out`` is not timed because the tester strobes it
only while shifting. The slice's scan ports are treated the same way. In ``shift`` both ``scan_en`` and ``test_mode`` are held at 1 and
``clk`` has a 10 ns period. The resets are asynchronous inputs with a 1 ns
bound on their wire and no hold check. Paths between ``clk`` and ``pclk``
are bounded at 1 ns in each direction and have no hold check.

================================================ ======== =========== ============
Slice ports                                      Clock    ``func``    ``shift``
================================================ ======== =========== ============
``req_*``, ``rsp_credit``, ``cfg_*``, ``rst_n``  clk      700 ps      3 ns
``req_credit``, ``rsp_*``, ``cmt_*``, ``sts_*``  clk      700 ps      3 ns
``dram_*``                                       clk      450 ps      3 ns
``scan_en``, ``scan_in``, ``scan_out``           clk      not timed   3 ns
================================================ ======== =========== ============

The slice's spine budget of 700 ps is the top's share of the one-cycle
crossing from the top's west-end registers to the slice's input flops, as
derived in the design plan (Spine crossing).

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB interface. Each
is asserted asynchronously and released through a two-flop synchronizer in
its own clock domain, two cycles after the pin. No order between them is
required. Either may be asserted alone, both may be asserted together, and
both clocks must run throughout a reset.

=============== ======================= ===============================================
Reset           Minimum length          Covers
=============== ======================= ===============================================
``rst_n``       128 ``clk`` cycles      The synchronizers, the pipelined reset tree to
                                        the slices, the 64-cycle DRAM response bound
                                        and three ``apb_pclk`` cycles for the APB side
``apb_presetn`` 4 ``apb_pclk`` cycles   The APB synchronizer
=============== ======================= ===============================================

======================= ====================================================================
Reset                   Effect
======================= ====================================================================
``rst_n`` alone         Every core register, credit, counter, pipeline and buffer returns to
                        its reset value. Open transactions, responses owed and requests
                        taken are lost. ``host_req_ready`` is 0 from the third ``clk`` edge
                        after assertion until the transaction table has been cleared after
                        release (256 cycles). An APB access during the reset ends with
                        ``apb_pslverr`` = 1 and no effect.
``apb_presetn`` alone   Only the APB interface is reset. An access cut by it may or may
                        not have taken effect. Core traffic is not disturbed.
Both                    As ``rst_n``. The APB side is ready once both are released.
======================= ====================================================================

After ``rst_n`` is released each slice invalidates its filter (256 cycles),
waits for its channel's ``dram_init_done`` and then grants its request
credits. Requests taken before then wait in the top.

The DRAM controllers take part in every core reset. Each controller's port is
reset by ``rst_n``. It discards partial bursts and every response owed, and
raises ``dram_init_done`` only when it has done so. Responses that reach a
slice while it is in reset are dropped. With ``test_mode`` = 1 the
synchronizers are bypassed and both resets act directly, which is for test
only.

DRAM controller
---------------

Each channel's controller must meet these obligations.

- It keeps the order of requests to one address, so a read returns every
  earlier write to that address and the later of two writes persists.
- It returns each request's tag unchanged with its read data or
  acknowledgement.
- It takes no back-pressure on read data and acknowledgements, and returns
  the two beats of a read in order, not interleaved with another read's.
- It takes the one to three beats of a write on successive transfers.
- It acknowledges a write only when the whole write is persistent in the
  power-fail-protected domain.
- It resets its port with ``rst_n`` as given above.

The throughput figures hold while reads return and writes are acknowledged
within 64 cycles.

Host and software
-----------------

The host and its software must keep these rules.

- A line that one transaction has written is written by no other until that
  transaction's completion has been received.
- No transaction writes the lines of a transaction whose commit failed until
  software has undone that transaction's records and retired them.
- Ring base and size change only while every TID is idle and the ring's tail
  equals its head, enable only while every TID is idle, and RUN only while
  logging is off. After a change of base or size, software writes the tail to
  the head before logging again (Interface specification, Slice registers).
- The ring holds at least 64 beats while logging is enabled.
- No tail, nor its persistent copy, passes a transaction's marker until every
  ring's tail has passed that transaction's records.
- The run number is kept in persistent memory. After a power failure,
  software recovers with logging off, then increments the run number, writes
  it to ``RUN`` and enables logging.

The recovery procedure is given in the interface specification (Recovery).

Power grid
----------

The slice carries its own grid on M5 and M6 and presents VDD and VSS as M6
straps. The top's grid runs on M7 to M9 over the whole die. M7 straps every
5.4 um drop onto the slices' M6 straps, M8 straps 2.0 um wide run every
10.8 um, and the M9 straps are the block's power pins. The memories' power
pins are on M4 and are strapped from the grid of the level that holds them.

Static IR drop is at most 3% per rail (18.9 mV at 0.63 V) from the top's M9
pins to every cell. The drops of the two levels add, so 1% is allowed inside
a slice and 2% in the top. The chip's grid above the M9 pins is outside this
budget. The figures below are static, with ideal supplies on the M9 pin
shapes, and count each slice copy with the power of the slice's own run.

========= ============ ============ ====== ================================
Rail      Slice        Top          Sum    Runs
========= ============ ============ ====== ================================
VDD       0.634%       0.698%       1.332% make-signoff-14
VSS       0.737%       0.722%       1.459% make-signoff-14
========= ============ ============ ====== ================================

The analysis takes these figures for the memories, which have no power data
of their own that the project could use.

===================== ===== ====== ===========
Memory                Level Count  Power
===================== ===== ====== ===========
``fakeregfile_64x64`` slice 8      1.5 mW each
``fakeram_256x128``   slice 1      4 mW
``fakeram_256x64``    top   1      3 mW
``fakeram7_256x32``   top   1      2 mW
===================== ===== ====== ===========

That is 16 mW of memories in each slice and 5 mW in the top. The power at
the sustained workload was 75.5 mW for one slice and 321.0 mW for the top
with its four slices in release 1.2 (make-signoff-7). In release 1.4
(make-signoff-14, commit 0a45199), with the memory clocks gated, it is
35.94 mW for one slice and 160.9 mW for the top with its slices.
All are estimates, since the memories' power is the figure above.

Scan
----

The block has 40 scan chains, all on its east edge (``scan_in[39:0]``,
``scan_out[39:0]``). Chains 0 to 31 are the slices' (chain ``8n+k`` is chain
``k`` of ``u_slice<n>``), chains 32 to 38 hold the top's ``clk`` registers and
chain 39 its ``apb_pclk`` registers. No chain mixes clocks. To shift,
``scan_en`` and ``test_mode`` are held at 1 and both clocks run at up to
100 MHz. The routed top holds 57,634 scan flops, and its longest chain 1,481
(make-signoff-14). The chains of both levels are ordered by clock leaf after
the tree, so the order differs between layouts. The chain order is in
``scan_chains.txt`` of each level's build folder.

Hand-off views
--------------

``make views`` collects and writes the views of both levels under
``build/views/ule_slice`` and ``build/views/ule_top`` from the routed
databases that the layout flow leaves. It never starts a layout stage, so
the layouts are built first (``make backend-slice``, then ``make
backend-top`` on the slice's routed views). Like every stage of the flow it
reruns only when the content of its inputs changes.

======================== ==================================================================
ule_slice                Contents
======================== ==================================================================
``ule_slice.gds``        Layout with the standard cells merged, memories as empty cells
``ule_slice.lef``        Abstract: size, pins on M5, VDD and VSS on M6, obstructions over
                         the whole block on M1 to M6, opened on M5 around each signal pin
``ule_slice_SS.lib``,    Timing model at each corner, for both modes: setup and hold of
``_TT.lib``, ``_FF.lib`` every input, ``scan_en`` and ``scan_in`` included, clock-to-output
                         arcs, the clock insertion delay (``min_clock_tree_path``,
                         ``max_clock_tree_path``), minimum pulse width and period, and the
                         outline as the cell's area
``ule_slice.v``          Routed netlist with scan chains, clock gates, taps and fill cells
``ule_slice_SS.spef``,   Parasitics of the routed slice
``_TT``, ``_FF``
``ule_slice_func.sdc``,  Constraints of each mode, written by the timer
``ule_slice_shift.sdc``
======================== ==================================================================

======================== ==================================================================
ule_top                  Contents
======================== ==================================================================
``ule_top.gds``          Layout with the standard cells and the four slices merged,
                         memories as empty cells
``ule_top.v``            Routed netlist in which ``u_slice0`` to ``u_slice3`` are instances
                         of the block ``ule_slice``, with no module of their own
``ule_top_SS.spef``,     Parasitics of the top's own wiring; the slices' come from
``_TT``, ``_FF``         ``ule_slice_*.spef``, read once for each instance
``ule_top_func.sdc``,    Constraints of each mode, written by the timer
``ule_top_shift.sdc``
======================== ==================================================================

Each folder also holds ``SHA256SUMS`` of its views and, in ``logs``, the
sessions that wrote them. SDC times are in ps and capacitances in fF, the
units of the PDK's libraries.

The views are made as follows.

- The GDS, the netlist and the LEF and Liberty views of the slice are the
  layout flow's own. The slice's Liberty views are written one corner a
  session from the routed database and its extraction, with the constraints
  of the ``func`` mode and no driving cell at the inputs, because the top's
  own cells drive them. The view session writes the constraints that it
  holds (``reports/views_CORNER.sdc`` in the slice's build folder) and stops
  if they still set a driving cell or hold ``scan_en``. The timing model
  gives the cell area of the slice, so its ``area`` is replaced by the
  outline (22,148.536 um2). These are the views that the top is laid out
  against. The top's GDS already holds the slice's layout, merged by the
  top's flow, and the views target checks that its ``ule_slice`` cell has the
  shapes and instances of the slice's own GDS and is placed four times.
- The PDK's extraction rules hold a single process model, so the flow
  extracts each level once and the corners differ only in their cell
  libraries. That one extraction is handed off under the name of each corner.
  The sign-off command's own extraction of the same layouts does the same,
  and its three files are identical.
- The SDC of each mode is written by the router's timer (``write_sdc``) after
  the level's constraints are read on the routed database, with the mode
  fixed, the SS and FF libraries loaded and the clock tree propagated. The
  port budgets' reference register is then fixed, and the written file needs
  none of the helpers that the constraints source. The driving cell's
  library name is left out, as it names the slow corner. Each written SDC is
  read back in a new session, and its worst setup and hold slack and total
  negative slack at SS and FF must equal those of the constraints it came
  from.
- Every hand-off netlist is checked for the withdrawn ``fakeram7_64x256``.
- The slice's views are checked for their structure: no signal pin of the
  LEF overlaps an obstruction on its own layer, the ``area`` of every
  Liberty view equals the LEF's outline, and every Liberty view has setup
  and hold arcs at ``scan_en`` and at each ``scan_in`` pin and a
  clock-to-output arc at each ``scan_out`` pin, beside its clock and port
  arcs.
- The stamps that the layout stages leave must still hold for the layout
  files they name, so the views of a level come from one layout run and the
  top's from the slice views and GDS handed off with it. Every stage stamp
  back to synthesis must also hold for the checkout's sources. Where it does
  not, ``make views`` stops and lists the sources that changed, and with
  ``VIEWS_ACCEPT_STALE=1`` it hands the views off with that list in a file
  ``STALE``.

The same Liberty view is used in both modes, both for the top's layout and
for its sign-off. The ``func`` constraints hold ``scan_en`` and ``scan_in`` at
0 and cut the paths to ``scan_out``, so the view session lifts these three
exceptions before the model is written. The view then has the functional
arcs beside setup and hold at ``scan_en`` and ``scan_in`` and the
clock-to-output arcs of ``scan_out``. The top's own case analysis on
``scan_en`` picks the mode. In ``func`` the top holds its ``scan_in`` ports at 0
and cuts the paths to its ``scan_out`` ports, so the slices' scan arcs go
untimed. In ``shift`` they are timed against the top's scan ports, and the
functional arcs are timed at the shift clock's period. Against a view
written with ``scan_en`` held at 0, one functional arc differs: the setup
of ``req_tid[6]`` is up to 9 ps longer at SS and 4 ps at FF.

The abstract keeps the layers that the slice uses obstructed over the whole
block, so that the top routes no wire across it. On M5, the layer of the
signal pins, the obstruction is opened around every pin by the layer's
spacing and one track (0.024 um plus 0.048 um) on each side, so that a
router that honours obstructions over pins reaches each pin from the block's
edge. Inside that room the slice's M5 metal is given as it is drawn. A pin's
own wire is part of the pin, so other nets keep their spacing from it and the
top's wire on the pin may run over it. The metal of other nets is obstructed
exactly and is not grown by the spacing. The technology LEF sets
``USEMINSPACING OBS OFF``, so the router spaces every obstruction by its own
width. A 0.024 um wire grown by the spacing on both sides would be 0.072 um
wide and would need the wide-metal spacing of 0.072 um (M5 ``SPACINGTABLE``)
from the wire that lands on a neighbouring pin, where the drawn wire needs
0.024 um. The edge of the room lies 0.072 um from the pin, which meets the
wide-metal spacing. Because the obstruction of the pin's own wire starts there
and not at the pin's inner end, the end-of-line rules (M5 ``ENDOFLINE`` and
``EOLKEEPOUT``) of a wire that ends on the pin hold as well. The power pins
on M6 stay under the M6 obstruction, since the top joins them only by vias
from its M7 straps.

``make abstract-check`` compares the routed slice's abstract with its GDS,
and the views target runs the same check on the handed-off copy. Every shape
on M1 to M6 must lie under an obstruction or under a pin of its own net,
where the net is read from the pin labels of the GDS, and no pin may reach
past its own metal. Every obstruction must keep from the pin shape at the
block's edge the spacing that the layer's table gives for the obstruction's
width. The slice must have no metal on M7 to M9, which the abstract leaves
to the top.

The abstract of the placed slice, which plain ``make backend-top`` reads, is
made in the same way from the placed database, where the supply wires are the
only metal beside the pins. It cannot show the signal wires that the slice's
router adds later, so a top laid out on it is a trial. The top that is signed
off is laid out on the routed slice's abstract.

The memories have LEF and Liberty views only in the PDK, so both GDS files
hold ``fakeram_256x128``, ``fakeregfile_64x64``, ``fakeram_256x64`` and
``fakeram7_256x32`` as empty cells. Integration must merge the memories' own
layouts into these cells by name, and their pins lie on M4 along one edge as
in the LEF. The memories' Liberty views are typical only and are used at
every corner with a 10% derate. Every figure that rests on them, all timing
through the memories and the slice's Liberty arcs that pass through them
among it, is an estimate.

The Liberty views leave out these points.

- They carry no power data. Power comes from the sign-off runs above.
- They describe the slice alone and count no crosstalk, and the project's
  timing treats coupling capacitance as grounded throughout.

Known limits
------------

Host reads are limited by the egress credits. Each slice may hold two reads
at a time, one for each egress credit that the top grants it, and a credit
returns only after the top has moved the read's answer from that slice's
egress line into its output buffer. The read rate of one channel is
therefore at most two reads for each round trip, which at the 64-cycle DRAM
latency of the budgets takes 76 cycles. Reads spread over the four channels
scale with the channels.

============================================ ==============================================
Figure                                       Value
============================================ ==============================================
Host reads per channel, DRAM latency 64      26.3 lines per 1,000 cycles, one every 38
cycles                                       cycles
Host reads over four channels, DRAM latency  105.2 lines per 1,000 cycles
64 cycles
Egress lines per slice for one read every    19
4 cycles
Egress lines per slice for one read every    38, the most that a slice's two-beat response
2 cycles                                     port can carry
============================================ ==============================================

The read figures are those of the top testbench's sustained workload in its
host-read phase.

A deeper egress would need more lines at the top, a matching read wait
buffer and a wider credit counter in the slice (3 bits today).

Other limits known at hand-off:

- The slice's mutant check catches 24 of 30 (85% is needed), so neither level
  is signed off; ``signoff/pending`` gives each survivor and its reason.
- The slice's LEF obstructs the threshold-voltage implant layers as well as
  M1 to M6 over the whole block, with room left on M5 around the signal pins
  only.
- The hand-off netlists contain the tap and fill cells, which have no
  Liberty.
- The routed stages of the layout flow repair timing on the router's own
  extraction, which reads about 13% more capacitance per net than the
  sign-off command's. The handed-off SPEF is not that extraction: OpenROAD
  writes it from the final DEF with the sign-off command's rules, cut
  resistances and corner, and it equals the sign-off command's extraction
  on every net (Parasitic correlation, in ``runs/``). Integration uses the
  handed-off SPEF.
- The written SDCs are checked only by reading them back and comparing the
  worst slack and total negative slack at SS and FF.
- The memories have LEF only in the kit, so both GDS files hold them as empty
  cells (``fakeregfile_64x64``, ``fakeram_256x128``, ``fakeram_256x64``,
  ``fakeram7_256x32``). Integration must merge the memories' layouts.

The clock and drop figures above come from the runs named beside them.

Lumby-ULE design plan
=====================

Lumby-ULE is a write-ahead undo-log engine on the write path of a CXL
memory-expansion controller. A store to persistent memory is released to its
DDR5 channel only after the old contents of its line have been appended to a
log ring in the same channel and acknowledged persistent. The design is built
on the ASAP7 PDK for 1.0 GHz at the slow corner.

The design has two levels. ``ule_slice`` is a hardened partition placed four
times, one instance for each channel: ``u_slice0`` (north-west) and
``u_slice1`` (north-east) serve channels 0 and 1, ``u_slice2`` (south-west)
and ``u_slice3`` (south-east) channels 2 and 3. ``ule_top`` holds the shared
ingress and egress, the transaction table, the commit sequencer and the APB
register file, with 38 SRAM macros in all. Synthesis at the slow corner with
16 scoreboard entries gives 35,280 cells in each slice and 21,517 in the top
besides its six blocks. The estimate made before the design, 27,000 and
18,000, left out the slice's input buffer (about 3,200 flops), the hold
slots' byte strobes (2,048 flops) and the DRAM port and response registers.
Nothing was padded or cut to meet it. The cells that layout adds are counted
under Cell count. What is seen at the ports and registers is given in the
Lumby-ULE interface specification.

Operation
---------

The top registers each host request at the west edge and looks up its TID in
the transaction table, which gives the TID's state and 16-bit epoch. A write
or read is then broadcast on the spine with the epoch, and the slice that owns
the channel (line address bits [1:0]) takes it. Flow control to each slice is
by credits, so ``host_req_ready`` can come from a register. With nothing
waiting, a request taken at the host port reaches its slice's input register
four clock edges later: the ingress entry, the table read, the decision and
the broadcast register.

In the slice, the logged-line filter tells whether a write is its
transaction's first store to the line. A repeat store is written in place at
once. A first store parks its new line in the hold buffer, reads the old line
and appends it to the ring as a three-beat undo record. Its data write is
released when the record is acknowledged. A read is issued in decision order
with the writes before it, except that a read of a line with a pending first
store waits until that line's data write has been granted the port.

A commit is broadcast to all four slices in the same request stream, so it
stays behind every earlier write. Each slice writes a one-beat marker once
every write that it decided before the commit is acknowledged, and reports it
on ``cmt_``. When all four have reported, the top returns the completion with
the tag held in the completion-tag SRAM, and writes the TID's next epoch as the
completion leaves, so that a write taken before then still finds the TID
committing. A
transaction is committed only when all four rings hold its marker. The log
format, the ring overflow rule and the recovery procedure are given in the
interface specification (Log format, Ring overflow, Recovery).

The epoch keeps a reused TID from hitting filter entries of its earlier
transactions. When a commit wraps a TID's epoch, the top sends a sweep to
all four slices and returns the completion only after all four report the
sweep done. The same sweep runs in each slice after a core reset, before it
grants its first credit.

Units
-----

===== ======================= ===========================================================
Level Unit                    Function
===== ======================= ===========================================================
top   Ingress                 Input flops at the host pins, TID lookup, write errors 2 and
                              3, broadcast with epoch and ``req_reserve``, four credits
                              for each slice
top   Transaction table       State, flag and epoch by TID, written through a write
                              register that is forwarded to lookups of the same TID
top   Egress                  Two lines for each slice, one per egress credit, which join
                              two response beats into a host line
top   Commit sequencer        Collects the four reports of each commit in order, fails it
                              on status 1 or a flag, writes the epoch and returns the tag
top   Register file, APB      Registers in the ``clk`` domain, APB crossing, ``cfg_`` out
                              and ``sts_`` in
slice Input buffer            Input register at the pins and four lines, which return
                              credits as they are freed
slice Logged-line filter      Two ways of 256 sets, by line address, TID and epoch
slice Scoreboard              ``SB_ENTRIES`` pending first stores, each compared with
                              each request in the decision cycle
slice Hold buffer             32 line slots with per-slot byte strobes
slice Read wait buffer        Two reads parked behind pending first stores, one per
                              egress credit
slice Issue queue             Host reads, old-line reads and repeat-store data writes in
                              decision order
slice Staging and formatter   64 rows for returned old lines, and the record header with
                              run number, sequence number and CRC-32
slice Ring control            Head, admission, reserved marker beats, status
slice Commit tracking         Tracks the writes outstanding before each commit, writes
                              markers and reports on ``cmt_`` in order
slice Arbiter                 Issue queue, records, data writes and markers onto the
                              DRAM request port, one beat a cycle, with unique tags
===== ======================= ===========================================================

Slice pipeline
--------------

A request passes these stages in the slice.

1. Input. The request is registered at the spine-edge pins and held in the
   four-line input buffer. A write's line is written into a free hold slot,
   one 256-bit half a cycle, in parallel with the next two stages. A write
   waits at the input while no slot is free.

2. Lookup. The filter set is read and its data registered.

3. Decision. The scoreboard compares the line address with all pending
   entries, and the request is decided by the first rule that applies. The
   scoreboard takes precedence over the filter.

   - A read that matches a pending entry is parked in the read wait buffer
     and issued after that entry's data write. A read parked in the cycle in
     which the entry is freed is released at once. A released read enters the
     issue queue ahead of any later decision, which waits for it, so nothing
     decided after it can pass it. The input stalls only while the
     wait buffer is full. A read parks only with an egress credit in hand,
     the credit that its response will use, and the top grants each slice
     ``EGRESS_LINES`` (2) credits. No more than two reads can therefore wait at
     once, and the buffer has two entries (``WAIT_ENTRIES`` =
     ``EGRESS_LINES``). A third entry could never be filled.
   - A write that matches a pending entry of the same TID merges its bytes
     into the entry's hold slot with two masked writes and ORs its byte
     enables into the slot's strobes. The entry's data write is held while
     such a write is being decided and until both masked writes are done, and
     the input stalls for them. The entry is freed when its data write starts
     with its first hold-buffer read, so a later write of the same TID finds
     no entry and is decided by the filter, normally as a repeat store whose
     data write follows the entry's on the port.
   - A write that matches an entry with a parked read waits at the input
     until the entry is freed and is then looked up again, because the read
     must return the line as it was when the read was taken.
   - A write that matches a pending entry of another TID is counted in
     ``CONFLICT_COUNT``, waits at the input until that entry's data write has
     been granted the port, and is then looked up again.
   - A write that hits in the filter (valid, tag, TID and epoch equal) is a
     repeat store. Its data write enters the issue queue at once.
   - A write that misses is a first store. It is admitted when the ring's
     admission rule holds, a scoreboard entry is free and its two staging
     rows are free (each entry owns two fixed rows of the staging buffer). An entry is then allocated, the LRU way is replaced with a
     read-modify-write of the set, and the old-line read enters the issue
     queue. A first store that fails the ring rule is refused with write
     error 1, and the transaction is marked failed in this slice. A first
     store that lacks an entry or staging rows waits at the input.
   - A read that matches no pending entry enters the issue queue.
   - A commit or abort snapshots the log writes and data writes decided before
     it, repeat stores included. A sweep invalidates all 256 sets, one a cycle.

   With logging off, a write skips the filter and is written in place like a
   repeat store.

4. Issue. The issue queue leaves in decision order, so no read passes an
   older write to its line. A host read or a write error needs an egress
   credit, which is taken before it is issued or decided.

5. Record. The old line returns in two beats and is written into its reserved
   staging rows. The record asks for the port once the second beat has been
   written, so idle cycles between the read beats never hold the port. Its
   beats are read from the staging rows, and the header (line address, TID,
   epoch, run number, sequence number, CRC-32) follows as the third beat. The
   record is one three-beat write with one acknowledgement. The staging rows
   keep the line until its beats have left.

6. Data write. The ring keeps its entries in order of issue, and an entry
   persists when it and every earlier entry are acknowledged, because
   recovery stops at the first entry that did not persist. The record's
   persistence queues the entry's data write, which reads the two halves from
   the hold slot with their strobes. The entry is freed in the cycle in which
   the arbiter grants its data write, because the second beat needs only the
   request registers and the hold slot, and the slot is released with the
   last beat. With acknowledgements in order, persistence comes in the cycle
   of the acknowledgement.

7. Markers. A commit's marker is queued once all writes in its snapshot are
   acknowledged, unless the transaction was refused a store here, and the
   report is made when the marker persists.

The arbiter's order is free as long as no source waits indefinitely. The
slice serves markers first, then an old-line read at the head of the issue
queue, then first-store data writes, then records, then the rest of the issue
queue. Every cycle that a first store's request waits for the port lengthens
its entry's lifetime by one, whichever request it waits behind, so the
shortest request goes first: a read of one beat, a data write of two and a
record of three. Old-line reads delay the others for a bounded time, because
each comes from an entry's allocation and at most ``SB_ENTRIES`` are in
flight. With the longer requests first, entries come free and are taken
again in bursts, so that their reads, records and data writes meet at the
port together and the waits exceed the spare of the entry lifetime below.

Memories
--------

All macros have a typical-only view (access 218 ps, setup and hold 50 ps),
used at all corners. Timing through the macros carries a 10% derate, and
figures that rest on them are estimates. A macro's read data is registered
in the cycle in which it appears, with no logic before the register. Each
macro stands behind a wrapper.

=================== ===== ===================== ===== =======================================
Use                 Level Macro                 Count Organisation
=================== ===== ===================== ===== =======================================
Logged-line filter  slice ``fakeram_256x128``   1     256 sets of two 55-bit ways (valid,
                                                      30-bit tag, TID, epoch) and an LRU bit,
                                                      single port, no write mask
Hold buffer         slice ``fakeregfile_64x64`` 4     Width slices of one 64 x 256 array, 32
                                                      line slots of two rows, bit write mask
Log staging buffer  slice ``fakeregfile_64x64`` 4     Width slices of one 64 x 256 array,
                                                      two rows owned by each scoreboard entry
Transaction table   top   ``fakeram_256x64``    1     By TID: state, flag, epoch
Completion tags     top   ``fakeram7_256x32``   1     By TID: the commit's completion tag
=================== ===== ===================== ===== =======================================

Each slice holds nine macros, eight of 8.36 x 28 um and one of 16.72 x 84 um,
3,277 um2 in all. The design holds 4 x 9 + 2 = 38.

The staging buffer does not limit the rate. Each scoreboard entry owns two
fixed rows, which hold its returned old line from the read's issue until the
record's beats leave, so the rows are free whenever the entry is.

Budgets
-------

Throughput
~~~~~~~~~~

A repeat store puts two data beats on the DRAM request port, so each slice
sustains one every 2 cycles. A first store puts six beats on it (one read
beat, three log beats and two data beats), so the port is fully busy at one
first store every 6 cycles.

The DRAM latencies in these budgets are counted in rising edges, from the
edge that takes a request's last beat to the edge at which the slice samples
the second read beat or the acknowledgement, as in the interface
specification. The sustained workload measures first stores at several pairs
of read and acknowledgement latencies up to 64, with reads faster than
acknowledgements among them.

First-store entry lifetime
~~~~~~~~~~~~~~~~~~~~~~~~~~

To start one first store every 6 cycles, each of the 24 entries must be free
again within 24 x 6 = 144 cycles. The read and the acknowledgement take 128 of
them, so the slice's own stages and all waits for the port must fit in 16.

======================================================== ======
Stage                                                    Cycles
======================================================== ======
Input register                                           1
Lookup and decision                                      2
Issue queue and arbiter                                  1
Port register, read beat on the port                     1
Read return                                              64
Staging write of the second beat                         1
Record streaming, three beats with the header last       3
Acknowledgement                                          64
Data write queue                                         1
Hold read                                                1
Registered read data                                     1
Arbiter, which grants the data write and frees the entry 1
Total                                                    141
======================================================== ======

The slice's own stages take 13 cycles, which leaves three spare cycles of the
144 for waits for the port. The count starts at the input register, but the
entry is allocated only in the decision cycle, so the input and lookup cycles
are a further margin of two. Waits beyond these five cycles lower the rate.

At other entry counts the interval is 6 x 24 / ``SB_ENTRIES`` cycles, and
never below 6 because of the port: 9 cycles at 16 entries, 6 at 24 and 32.
With 32 entries all hold slots can be held by first stores, and repeat
stores then wait for a slot.

``SB_ENTRIES`` is 16. The first synthesis of the slice at the slow corner gave
36,067 cells at 16 entries, 38,331 at 24 and 40,081 at 32, all above the
27,000-cell estimate, and 16 comes nearest to it. The slice therefore starts a
first store every 9 cycles, and its entries live 16 x 9 = 144 cycles, the
same lifetime as above. The estimate was exceeded mainly by the input buffer
(about 3,200 flops), the hold slots' byte strobes (2,048 flops) and the DRAM
port and response registers; no function was removed to meet it.

Repeat-store latency
~~~~~~~~~~~~~~~~~~~~

A repeat store's last data beat must leave on the DRAM request port at most
10 cycles after the slice takes it, with no other traffic.

=============================================== ======
Stage                                           Cycles
=============================================== ======
Input register                                  1
Lookup and decision                             2
Hold read (issue queue empty)                   1
Registered read data                            1
Arbiter                                         1
Port register, first data beat on the port      1
Second data beat                                1
Spare                                           2
Total                                           10
=============================================== ======

The hold slot's two halves are written in the lookup and decision cycles, so
both are present when the hold reads start. The rebank to four macros adds no
cycle, because the four width slices are read in parallel into one register.

Host input
~~~~~~~~~~

Of the 1,000 ps period the host's input delay takes 650 ps and setup
uncertainty 30 ps, which leaves 320 ps. The flop's setup (25 to 40 ps) and the
30 ps window of the port registers about the mean clock arrival leave about
250 ps from pin to flop. The host inputs therefore go straight into flops at
the pins, and outputs are driven from flops at the pins.

Spine crossing
~~~~~~~~~~~~~~

A request takes one full cycle from the top's west-end register to a slice's
input register, over up to about 250 um of spine. That cycle is shared at the
slice's spine edge. The slice takes its inputs straight into flops at the pins
and drives its outputs from flops, so its side needs about 150 ps. The top's
side (clock to output, the wire along the spine and the fan-out to four
slices) needs up to about 700 ps. The slice's spine ports are therefore given
0.70 ns at the pin, which leaves the slice 1,000 - 700 - 30 = 270 ps. The
120 ps beyond its need cover the skew between the top's registers and the
slice's.

==================================================== ====== ============
Slice ports                                          Dir    Delay at pin
==================================================== ====== ============
``req_*`` (except ``req_credit``), ``cfg_*``,         in     0.70 ns
``rsp_credit``, ``rst_n``
``rsp_*`` (except ``rsp_credit``), ``cmt_*``,         out    0.70 ns
``sts_*``, ``req_credit``
``dram_*``                                           in/out 0.45 ns
==================================================== ====== ============

The DRAM inputs go straight into flops, and ``dram_req_ready`` reaches only
the request queue's read pointer, head valid and reservation count. The
request outputs come from a 4:1 mux of the queue's four entries under the
registered read pointer, well inside the 520 ps that the 0.45 ns budget
leaves the slice. The queue used to shift its entries towards the port, so
the ready input reached the load enables of all 1,352 entry flops, and those
paths were the worst across the slice's edge (DRAM port queue).

The flat timing of the top checks each crossing as a whole.

Credit loop
~~~~~~~~~~~

A credit returns about eight cycles after the top sends the request that used
it. The spine crossing, the slice's input register, lookup and decision, the
credit flop, the crossing back, the top's counter and its send register take
1 + 1 + 2 + 1 + 1 + 1 + 1 = 8 cycles. A slice takes at most one request every
2 cycles, which leaves the filter a cycle for its way write, so four credits
cover the loop and the slice holds four input lines. A line holds 645 bits
(valid, op, address, TID, epoch, byte enables, data and reserve), so the
buffer is 4 x 645 = 2,580 flops, about 940 um2 as scan flops.

Macro hold
~~~~~~~~~~

The macros need 50 ps of hold. At FF about 45 ps must be added on each macro
input pin, and a slice has about 1,270 of them (142 on each of the eight
register files and 138 on the filter). At roughly 15 ps per small delay cell
this is about three cells a pin, about 3,800 cells and 220 um2, placed in the
room kept beside each macro's pin edge. The slice's cell area estimate
includes them.

Hold margin
~~~~~~~~~~~

The layout flow repairs hold to a margin above the 8 ps hold uncertainty of
the constraints. The margin covers what the flow cannot see: a level's place
in the whole design, and the difference between its own extraction and
sign-off's. ``make flat-timing`` measures the first at each endpoint of both
levels, as the hold slack in the flat design less the slack that the level's
own sign-off gives the same endpoint. On the release 1.0 layouts (run
flat-gap-1) the medians are 0.0 ps in both modes and at both corners. Among
endpoints with under 30 ps of hold in the flat design the largest difference
is 0.2 ps at the top's endpoints and 0.0 ps inside the slices, apart from
one memory address pin of ``u_slice0``, which reads 10.2 ps worse at FF in
``func`` and keeps 16.9 ps flat. The router's extraction reads hold at FF
0.1 to 0.2 ps better than sign-off's at the worst endpoints of both levels
(Parasitic correlation).

The measurements alone would allow about 1 ps at the top. The margin is
7 ps, so that sign-off's hold stays within 3 ps of release 1.0's (8.4 ps at
FF in ``shift``, 9.3 ps in ``func``). The router pads every end that meets a
positive hold margin narrowly, against coupling and variation that sign-off
does not count, and at the top that padding took several thousand cells.
The top therefore sets the margin as extra hold uncertainty (8 + 7 = 15 ps)
while it repairs hold, and the repair aims just under 0 ps, which ends most
of the padding. Not all: in a probe of the shift stage's repair on
make-signoff-9's top after its tree, the DRAM read-data pins, the worst of
which lay between 0.4 ps under and 0.3 ps over the margin at FF, all came
out at least 9.3 ps over it. The router's option that keeps nothing in hand at ends that meet the
margin was not tried. Hold is repaired first in ``shift`` on the tree, because the
``func`` mode holds the scan inputs at 0 and leaves ``scan_out`` and the
test-mode reset bypass untimed, then in ``func`` on the global routes, and
the routed stages mend what falls below the margin in each mode. The slice
repairs hold to 10 ps on its global routes, which covers the memory pin
above. Its routed stage mends to 11 ps, set as extra hold uncertainty in the
same way, so that the slice keeps release 1.0's +10.3 ps at FF after
detailed routing takes a few tenths from some ends. Both levels read the
constraints' hold uncertainty of each clock from the loaded constraints.

The slice's hold repairs also take its DRAM inputs as arriving 25 ps earlier
than the constraints say. At the top these inputs run from the die pin
through one port buffer straight to the slice's pin, on a budget that counts
from the top's mean clock arrival, and at FF the slice's registers lie later
against that mean than at SS, since the slice's tree is mostly cells and the
top's path to the slice's clock pin mostly wire. In make-signoff-9 the
slice's views asked the top for 94 ps of hold at the DRAM read data on
average at FF (release 1.2: 80 ps), and the top's repair put 809 hold cells
on these pins. With the reserve the slice keeps that hold inside, where one
layout serves all four slices, and its views carry the smaller requirement
to the top. The reserve is the layout flow's only: sign-off, the views and
``make flat-timing`` read the constraints as they stand.

A repair in ``shift`` runs at 100 MHz, where every functional path has
time to spare, so it would pad or slow cells of functional paths that are
close to their setup limit at 1 GHz. The functional stage before it lists
the cells of paths with under 60 ps of setup at SS, and the shift repair
leaves those cells and their nets as they are.

Floorplan
---------

Slice
~~~~~

The slice is about 128 x 128 um. It holds 3,277 um2 of macros and about
5,300 um2 of cells, including the input buffer and the macro hold cells, and
(3,277 + 5,300) / 0.53 = 16,180 um2 gives the side. The size is corrected from
the first synthesis.

In its own frame the DRAM port is on the north edge and the spine edge is on
the south. The filter macro stands near the spine edge beside the scoreboard,
the hold buffer in the middle, and the staging buffer, formatter and arbiter
near the north edge. The macros' pins are all on one long edge, on M4, so
each macro is oriented with that edge toward the logic that it serves. The
four width slices of a buffer stand as two back-to-back pairs beside their
read register, so no pin edge faces another macro. A halo is kept along each
pin edge for the hold cells.

The spine edge carries about 1,140 pins (769 functional inputs, 351 outputs,
the clock and 17 scan pins) and the DRAM edge 617. Both edges use the vertical
layers M5 and M3.

Top
~~~

The slices stand in a 2x2 array, the north pair in R0 and the south pair in
MX, so each slice's DRAM edge faces the die edge and its spine edge faces
the spine. A band of rows 4.32 um high lies between each DRAM edge and the
die edge and holds the buffers and hold cells of the DRAM ports. The west and east slices stand at most 10 um apart. The
spine runs west to east between the rows, about 100 um high to start with,
which gives a die of about 266 x 356 um.

The spine's height is set by its wiring and by the host pins. Its widest
section, at the west end, carries about 1,720 wires along it: 648 of the
request broadcast and 4 x 269 of the responses and credits. M4 and M6 offer
about 3,640 tracks in 100 um, so about half are used. The west end also
carries the 1,154 host, clock and core reset pins, against about 1,820 places
on every other track of M4 and M6.

The ingress and egress registers, the transaction table and the completion
tags are at the west end, the commit sequencer in the middle, and the APB
interface, register file and scan ports at the east end. The top's DRAM ports
lie on the north and south die edges in line with each slice's pins, so the
top adds only a short wire to them.

Layers and power
~~~~~~~~~~~~~~~~

Slices route on M1 to M6, with their power pins on M6. The top routes on M1
to M7, and only M7 crosses the slices. M8 and M9 carry power only. The top's
grid runs on M7 to M9 over the whole die and drops onto the slices' M6 pins.
The macros' power pins are on M4 and are strapped from the slice's grid.

Static IR drop is at most 3% per rail (18.9 mV at 0.63 V). The drops of the
two levels add, so 1% (6.3 mV) is allowed inside a slice and 2% (12.6 mV) in
the top. The analysis uses 1.5 mW per ``fakeregfile_64x64``, 4 mW per
``fakeram_256x128``, 3 mW per ``fakeram_256x64`` and 2 mW per
``fakeram7_256x32``, so 16 mW of macros in each slice and 5 mW in the top.

Cell count
~~~~~~~~~~

Layout adds buffers, hold cells, the clock tree and taps to the synthesized
cells. ``make cell-count`` counts each level's final database by kind (fill
cells aside); the figures below are those of release 1.1's layouts:

=================== ========= ======================================================
Kind                ule_slice ule_top (its blocks counted once each)
=================== ========= ======================================================
Logic               34,330    21,791
Repair buffers      4,239     5,008
Hold cells          3,510     2,688
Port buffers        144       3,770, one at each top port
Clock tree          726       619
Clock gates         56        23
Scan-out buffers    8
Taps                3,551     3,490
Macros and blocks   9         6 (two memories, four slices)
Placed, taps and    43,013    33,899
macros aside
=================== ========= ======================================================

Four slices and the top place about 206,000 cells in all, taps and macros
aside. The top's cells are held to 34,000 (``make cell-count``). Its repairs
buffer for the limits of the constraints and for timing only, and its hold is
repaired to the margin below (Hold margin). What asks for each kind of cell
at the top is recorded in the run record of the top's cells. About 1,000 input
registers of each slice take three hold cells each, because the slice's own
budget holds its inputs to 0 ps after the mean clock arrival, with the 5%
derate on the whole unshared clock path. How many of them a budget taken from
the top's clock-to-output would save was not measured.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and enters on the west edge at the spine. The top's
tree drives its own registers and the four slice clock pins, balanced against
the slices' insertion delay as their timing views give it. ``pclk`` (port
``apb_pclk``) runs at 100 MHz, enters on the east edge, is asynchronous to
``clk`` and clocks only the APB interface.

The register file lies wholly in the ``clk`` domain, so each APB
access crosses by a request and acknowledge handshake. The address, write
data and direction are held stable while the request is high, and the read
data while the acknowledge is high, so only the request and the acknowledge
pass two-flop synchronizers. The held data paths are bounded at 1.0 ns,
shorter than the synchronizer delay. The APB side also sees the core reset
through a synchronizer. An access that meets a core reset ends with
``apb_pslverr`` and zero data, never with data from registers being cleared.

Both resets are asynchronous inputs. Each is sampled by a plain two-flop
synchronizer in its own clock domain, which ``test_mode`` bypasses, so the
internal reset is asserted and released on clock edges, two cycles after the
pin. Every register resets synchronously, because no ASAP7 scan flop has an
asynchronous reset, so nothing is gained by an asynchronous clear in the
synchronizer, and the raw reset then reaches only the first stage. The synchronized core reset reaches the top's logic and
the four slices through a pipelined tree, and the slices see it as a
synchronous input. Its minimum length in the interface specification
(Resets) covers the synchronizers, the tree and the 64-cycle DRAM response
bound.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind a wrapper, with ``SE`` driven by
``scan_en``. The enable of each register gate includes the reset, so that gated
registers see their synchronous reset. Each memory clock pin has a gate of its
own, enabled by that pin's access alone (Power).

Clock tree limits
~~~~~~~~~~~~~~~~~

The limits below hold in both modes and at every corner. Insertion is counted
from a level's clock port to each register and memory clock pin, and skew is
the latest of these arrivals less the earliest. The top's limits apply to
``pclk`` as well as to its own ``clk`` sinks.

==================== ========= ========= ==============
Scope                Slew (ps) Skew (ps) Insertion (ps)
==================== ========= ========= ==============
``ule_slice``        60        30        230
``ule_top`` sinks    60        30        400
Across the hierarchy 60        60        400
==================== ========= ========= ==============

The constraints of both levels limit the transition on clock paths to 60 ps.
The limit applies to all pins of the clock network, from the clock port
through the buffers and clock gates to the register and memory clock pins,
and the trees are built to meet it at SS, where clock slews are about half as
long again as at TT. 60 ps is 6% of the period, and the sign-off command holds
register clock pins to the same figure at TT. The scan flop's timing tables
step the clock transition from 40 to 80 ps, and over that step its
clock-to-output at SS grows by about 11 ps and its hold constraint by about
10 ps. At 60 ps the cost against a 40 ps edge is therefore about 5 ps of
each, and it doubles at 80 ps. The slice as routed before the limit was set
was over 60 ps at SS on 24 of its 13,095 clock-network pins (74.1 ps at
worst, behind a memory clock buffer) and under 49 ps at TT. The trees and
the buffers hung on them after the tree now aim at 50 ps, which leaves room
for the routed wires.

The port budgets of each level count from the mean clock arrival at its
registers, and the sign-off command holds the registers on port paths within
30 ps of that mean at every corner (Host input). The slice has port
registers on its spine and DRAM edges, and the top on all four of its edges,
so each level holds its whole tree to 30 ps of skew. Any register then lies
within 30 ps of the mean wherever it stands. The top brings the slices'
registers to the mean of its own, so all sinks of the flat design lie within
30 ps of that mean and the skew across the hierarchy is at most 60 ps. This
is half of the 120 ps that the spine crossing keeps for the skew between the
two levels (Spine crossing). The setup and hold uncertainties of 30 and 8 ps
stay in the constraints once the clocks are propagated, so the skew is timed
in addition to them.

The 5% early and late derates charge a pair of registers 10% of the clock
path that the two do not share, on setup at SS and on hold at FF. The clock
paths to the top's registers and to the slices' registers separate near the
clock port, so on the spine crossing the charge is about a tenth of the
insertion across the hierarchy. Of the crossing's 120 ps, 60 ps is given to
skew and 40 ps to this charge, which limits the insertion across the
hierarchy to 400 ps at SS, and 20 ps is left for the estimates of the two
sides. The top's own sinks are balanced to the slices' registers, so they
have the same limit. The top's tree needs about 350 ps at SS to bring the
clock from the west edge to registers at the far corners of the die, with
the clock gates' branches below them. The slice clock pins are fed at about
170 ps from tree nets beside the slices' spine edges, which leaves the
slice's own tree 400 - 170 = 230 ps, counted from its clock pin as its timing
view hands it to the top. A longer slice tree would have to be fed from
higher up the top's tree, over a longer wire. The insertion limits are
derived at SS and hold at the faster corners too.

How the top meets them: each slice clock pin has a buffer of its own and each
of the top's memory clock pins a clock gate of its own, and the feed and cell
of each are chosen after the tree, and again on the global routes for the
slices, so that the slice's registers (the pin's arrival plus the insertion
that the slice's view gives at the pin's slew) or the memory's clock land
nearest the top registers' mean arrival.

Power
-----

The workload power of release 1.2 is 75.46 mW in each slice and 19.25 mW in
the top without the slices, 321.1 mW in all (sign-off's own figure for the
whole design is 321.0 mW, as it leaves out the top's nets that the slices
drive). The memories' Liberty charges
2.69 pJ for every cycle of a running clock pin, whether the memory is
enabled or not, and every memory clock ran in every cycle. The memory clock
pins therefore drew 45.73 mW of each slice and 5.38 mW of the top, about
188 mW of the whole design.

Memory clock gating
~~~~~~~~~~~~~~~~~~~

Each memory clock pin sits behind an ``ule_icg`` of its own inside the
memory's wrapper, placed beside the macro. The gate's enable is the access
enable of that pin, the same net that drives the macro's own enable, which
stays connected, so that every access happens in the same cycle as before.
In ``shift`` the test enable (``scan_en``) runs every memory clock, and the
memories then read and write as their own enables say, as before. The gate
is a latch that is open while the clock is low, in the cell and in the
project's model alike, so a gated edge is never early. The memory gates
leave the reset out of their enable, because the memories have no reset.
The filter's sweep after a reset and the table's clear during and after it
are accesses like any other and run their clocks.

A memory's read data is registered in the cycle after the read by a
register of the wrapper, never by the memory's gated clock. Without a read
clock edge the memory's output holds the last data read, where the
project's models of the memories give unknown data on an edge without a
read, and nothing uses it then. A write and a read of one row of a register
file in the same cycle stay excluded, and an assertion in the wrapper checks
it, since the write and read clocks now come from separate gates.

=================== ======================== =========================== =======
Memory              Clock pin                Gate enable                 Gates
=================== ======================== =========================== =======
Logged-line filter  ``clk``                  ``lookup | update | sweep``  1
Hold buffer         ``wclk``, ``rclk`` of 4  write and read enable        8
Log staging buffer  ``wclk``, ``rclk`` of 4  write and read enable        8
Transaction table   ``clk``                  clear, write, or the head's  1
                                             lookup as it is taken
Completion tags     ``clk``                  tag write or read            1
=================== ======================== =========================== =======

A memory clock pin (25 fF) is too large a load for the smaller gates within
the tree's 50 ps slew aim, so each memory gate is an ``ICGx8DC``. In the
slice the gates stay on the clock net while the tree is built: each is
sized to ``ICGx8DC_ASAP7_75t_SL`` and placed on the M5 strap nearest to its
memory's clock pin, and the tree builder, which counts the time behind the
design's own gates, balances each memory behind its gate with the
registers. The memory pins therefore keep their place in the tree, within
the skew limits (Clock tree limits). Release 1.3's first run,
make-signoff-9, took the gates off the clock net before the tree and hung
each back on it afterwards through a small buffer, fed from a net near its
memory and chosen by the memory's arrival alone. Four staging-buffer gates
then took level-four nets, whose load made every register below them later:
the registers lay 12.0 ps apart after the builder and 19.1 ps apart after
the feeds (a probe of that run's tree stage, placement's estimate at SS),
and the routed slice read 20.1 ps. The top keeps that scheme for its two
memories: each gate (``ICGx8DC_SL``) takes its clock through a small buffer
on the feed that brings its memory nearest the mean arrival of the top's
registers at SS.

The enable must settle at the gate's clock pin, which is earlier than the
memory's by the gate's delay (about 40 ps at SS with a memory pin as its
load), less the gate's setup (about 45 ps at SS), where the memory asked
only 50 ps before its own pin. An enable path thus loses about 35 ps. In the
first routed slice with the gates the worst enable had 106.9 ps of setup
slack at SS. In
release 1.2 the memories' enables had at least 132 ps of setup slack at SS
(the read enable of the hold buffer), so no enable needs to be made a cycle
earlier. The gates' enable pins are hold endpoints like any other, repaired
at FF in both modes; a register up to 30 ps early can clock before a gate at
FF, where the gate's delay is short.

The saving follows from the duty of each enable in the sustained workload,
the share of cycles in which it is high, read from sign-off's activity of
release 1.2. A gated pin draws duty times its release 1.2 power. The gates
themselves, on the free clock in every cycle, draw a few microwatts each,
about what the memory clock buffers that they replace drew. The figures
rest on the memories' typical-only Liberty and are estimates.

=================== ======= ====================== ===================
Memory pins         Duty    Release 1.2 (mW)       Planned (mW)
=================== ======= ====================== ===================
Filter ``clk``      0.2670  2.690                  0.718
Hold ``wclk`` x4    0.1792  10.760                 1.929
Hold ``rclk`` x4    0.1736  10.760                 1.868
Staging ``wclk`` x4 0.0906  10.760                 0.975
Staging ``rclk`` x4 0.0906  10.760                 0.975
Slice               \       45.730                 6.466
Table ``clk``       0.1949  2.690                  0.524
Tags ``clk``        0.0089  2.690                  0.024
Top                 \       5.380                  0.548
=================== ======= ====================== ===================

In release 1.2 the table's enable was high in 60.5% of the workload's cycles,
because the table read the entry of the ingress head in every cycle in which
the head waited. The read stage uses only the read of the cycle in which it
takes the head, keeps its own copy from then on, and marks a head whose TID's
completion has left since (Operation), so the other reads were never used. The
table now reads only in that cycle, 17.0% of the cycles in release 1.2's
workload, besides its writes (2.5%), and the table's duty in the plan is the
sum of the two.

The planned saving is 39.3 mW in each slice and 4.8 mW in the top, 161.9 mW
in the whole design, which would bring it from 321.1 mW to about 159 mW.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Of the registers' clock pins, 6.05 of 6.34 mW in each slice and 2.30 of
3.37 mW in the top are drawn by flops that no clock gate stops (Power by
group, Access duty and register gating). The banks of 32 flops or more whose
load enable is idle in more than half of the workload's cycles and whose gate
would save at least 0.1 mW were gated in a first form of this change:

====================================== ===== ====== =======
Bank                                   Gates Duty   Saving
====================================== ===== ====== =======
DRAM request queue entries (slice)     4     0.0936 1.417
Issue queue entries (slice)            8     0.0127 0.518
Failed-transaction flags (slice)       1     0.0078 0.306
Ring registers of each slice (top)     4     0.0042 0.45
====================================== ===== ====== =======

The savings are in mW for one slice or for the top, from release 1.2's clock
pin power of each bank less the gates' own, about 2.2 mW in each slice and
0.45 mW in the top. The gates were ``ule_icg`` cells in the RTL, like the
design's other gates, and not inferred by synthesis, which would have needed
its gates' test enable tied to ``scan_en`` by hand and hints of its own for
the equivalence check.

The banks stay ungated. Behind the new gates the slice's tree builder ran
224.6 to 234.1 ps of latency, where the design with the memory gates alone
ran 210.6 to 222.2 ps, and the routed slices of two trial builds reached
231.4 and 232.6 ps of insertion against the limit of 230 ps. The top, which
brings its own registers to the slices' mean, ran 30 ps later than in
release 1.2 and came to 398 of the 400 ps allowed across the hierarchy. A
gated bank needs a branch of its own below its gate, and in those builds the
gates' clock pins sat 23 to 28 ps later in the tree than in release 1.2,
where the widest new branch, the request queue's 338 flops in each entry
along the DRAM edge, took about 105 ps below its gate (late arrivals with
placement parasitics, read by a probe of the trial build's tree database,
not by a committed target). The saving, about 6% of a slice's workload
power once its memories are gated, does not pay for the insertion, and the
14 smaller idle banks of the slice and 5 of the top save less still.

Test
----

The design is full scan. Flops are swapped for ``SDFH`` scan flops after the
floorplan and stitched by placement after the first global placement. Each
slice has eight chains and the top eight, of which one holds the ``pclk``
registers. The top brings all 40 out on its east edge (``scan_in[39:0]``,
``scan_out[39:0]``), as listed in the interface specification (Clocks, resets
and test). No chain mixes clocks, and no chain ends on a synchronizer's first
stage, which may feed only its second.

In the ``shift`` mode both clocks run at 100 MHz and ``scan_en`` and
``test_mode`` are held at 1. In the ``func`` mode both are held at 0.

Targets
-------

============================== ==============================================================
Target                         Value
============================== ==============================================================
Core clock                     1.0 GHz at SS, 0.63 V, 100 C
APB clock                      100 MHz, asynchronous to ``clk``
Modes                          ``func``, and ``shift`` with both clocks at 100 MHz
Uncertainty                    30 ps setup, 8 ps hold, hold closed at SS and FF
Host ports                     650 ps in and out
DRAM ports                     450 ps in and out
APB ports                      4 ns in and out
Scan ports in ``shift``        3 ns in and out
Port driver and load           ``BUFx4_ASAP7_75t_R``, 5 fF
Slice spine ports              0.70 ns in and out (Spine crossing)
SLVT cells                     At most 32% of the cells at each level
Slice utilization              53%
Channels between slices        At most 10 um
Routing layers                 Slice M1 to M6, top M1 to M7, M8 and M9 power only
Static IR drop                 1% in a slice, 2% in the top, 3% in all
Repeat store                   One every 2 cycles per slice
First store                    One every 6 x 24 / ``SB_ENTRIES`` cycles per slice, never below 6
Repeat-store latency           At most 10 cycles, no contention
============================== ==============================================================

The sustained workload of each testbench prints the figures
``repeat_store_cycles``, ``first_store_cycles``,
``repeat_store_latency_cycles`` and ``scoreboard_entries``, each the worst
slice's. The first-store figure is taken over a phase of first stores alone
to all four channels, the latency in a phase without contention. At the top
the repeat-store rate is taken with traffic to at most two channels at a time,
rotated over all four, because the host channel carries one line a cycle.

Technology change
-----------------

The memory release withdrew ``fakeram7_64x256``, the 64 x 256 single-port
macro that each slice's hold buffer and staging buffer were to use. Each
buffer is now four ``fakeregfile_64x64`` width slices, read in parallel and
registered at once, so the latency is unchanged. Their separate read and
write ports let a line be parked while another is read out.

A setup step builds a run-time copy of the platform without the withdrawn
macro's views and configuration entries, and all flow steps read that copy.
No netlist may contain the withdrawn macro, and each netlist is checked for
it. The platform's simulation model of ``fakeregfile_64x64`` has other
ports than its LEF and Liberty views, so the project keeps its own model,
written from their pins.

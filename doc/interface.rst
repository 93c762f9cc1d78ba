Lumby-ULE interface specification
=================================

This document gives what is seen at the ports and registers of ``ule_top``
and of its hardened partition ``ule_slice``, fully enough to verify either
level from its ports. Codes and widths are collected in ``rtl/ule_pkg.sv``.
Every port is sampled and driven on the rising edge of its clock.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
clk             in    1     Core clock, 1.0 GHz, west edge
rst_n           in    1     Core reset, active low, asynchronous input, west edge
apb_pclk        in    1     APB clock, 100 MHz, asynchronous to ``clk``, east edge
apb_presetn     in    1     APB reset, active low, asynchronous input, east edge
scan_en         in    1     Scan shift enable, 0 in functional mode, east edge
test_mode       in    1     Bypasses the reset synchronizers, 0 in functional mode, east edge
scan_in         in    40    Scan chain inputs, east edge
scan_out        out   40    Scan chain outputs, east edge
=============== ===== ===== ==========================================================

Chains 0 to 31 are the slices' (chain ``8n+k`` is chain ``k`` of ``u_slice<n>``),
chains 32 to 38 hold the top's ``clk`` registers and chain 39 its ``pclk``
registers. Scan is inserted after synthesis, so in the RTL every ``scan_out``
bit is 0.

Host request (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== =========================================================
Port             Dir   Width Description
================ ===== ===== =========================================================
host_req_valid   in    1     Request valid
host_req_ready   out   1     Request taken when valid and ready are both 1
host_req_op      in    2     0 read, 1 write, 2 commit; 3 is reserved
host_req_addr    in    40    Line address (64-byte lines); bits [1:0] select the channel
host_req_tid     in    8     Transaction ID; for a read only a response tag
host_req_be      in    64    Byte enables of a write, bit ``i`` for byte ``i``
host_req_data    in    512   Line of a write, byte ``i`` in bits [8i+7:8i];
                             for a commit, bits [31:0] hold the completion tag
================ ===== ===== =========================================================

``host_req_ready`` comes straight from a register. It is 0 from the third
``clk`` edge after ``rst_n`` is asserted (two for the reset synchronizer, one
for the register) until the transaction table has been cleared after reset
(256 cycles). Once taken, a request is never lost. A request with op 3 is
taken and discarded without a response. A write with no byte enable set is
handled like any other write.

Host response (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== =========================================================
Port             Dir   Width Description
================ ===== ===== =========================================================
host_rsp_valid   out   1     Response valid; held with its fields until taken
host_rsp_ready   in    1     Response taken when valid and ready are both 1
host_rsp_kind    out   2     0 read data, 1 write error, 2 commit done, 3 commit failed
host_rsp_tid     out   8     TID of the request answered
host_rsp_data    out   512   See the table below
================ ===== ===== =========================================================

============== ==========================================================================
Kind           host_rsp_data
============== ==========================================================================
read data      The line, byte ``i`` in bits [8i+7:8i]
write error    [39:0] line address, [43:40] reason, other bits 0
commit done    [31:0] completion tag of the commit request, other bits 0
commit failed  [31:0] completion tag of the commit request, other bits 0
============== ==========================================================================

============ ==============================================================================
Reason       Cause
============ ==============================================================================
1 ring full  A first store found no room in its slice's log ring. The write is not
             performed, and the transaction's commit will fail.
2 committing The TID's commit is in progress. The write is not performed and the
             pending commit is not affected.
3 no reserve Opening the transaction found a ring without room for one more commit
             marker. The write is not performed, the TID stays idle, and its next
             commit will fail.
============ ==============================================================================

Writes that succeed have no response. ``host_rsp_valid`` is 0 from the third
``clk`` edge after ``rst_n`` is asserted, and responses owed at the reset are
discarded. Before that edge the outputs of a level that has just powered up
are undefined.

DRAM-controller ports
~~~~~~~~~~~~~~~~~~~~~

The top has four copies of the slice's ``dram_`` ports, ``dram0_`` to
``dram3_``, one for each channel: ``dram0_`` and ``dram1_`` on the north
edge, ``dram2_`` and ``dram3_`` on the south edge. They are passed through
from the slices without logic. The protocol is given under the slice's ports.

APB (east edge)
~~~~~~~~~~~~~~~

============== ===== ===== ===============================================================
Port           Dir   Width Description
============== ===== ===== ===============================================================
apb_psel       in    1     Select
apb_penable    in    1     Access phase
apb_pwrite     in    1     1 write, 0 read
apb_paddr      in    12    Byte address; bits [1:0] are ignored
apb_pwdata     in    32    Write data
apb_prdata     out   32    Read data, valid with ``apb_pready`` on a read
apb_pready     out   1     Ends the access phase
apb_pslverr    out   1     Error, valid with ``apb_pready``
============== ===== ===== ===============================================================

The protocol is AMBA APB (version 2.0 with ``pready`` and ``pslverr``).
Every register lies in the core domain, so each access crosses to ``clk`` by a
request and acknowledge handshake, and ``apb_pready`` rises within 12
``apb_pclk`` cycles of the access phase's start. An access to an unmapped
address ends with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0. A write to a
read-only register is ignored without an error.

An access while the core is in reset ends with ``apb_pslverr`` = 1 and
``apb_prdata`` = 0 and has no effect. One that starts within 3 ``apb_pclk``
cycles of an edge of ``rst_n``, or is in progress when ``rst_n`` falls, ends
either with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0 or as a normal access,
in which a read returns the register's value and an unmapped address ends
with ``apb_pslverr`` = 1.

Registers
---------

All registers are 32 bits, in the core domain, and take their reset values
on ``rst_n``. ``apb_presetn`` leaves them unchanged. Unused bits read 0.

Global registers
~~~~~~~~~~~~~~~~

====== =============== ==== ===== =========================================================
Offset Name            Mode Reset Fields
====== =============== ==== ===== =========================================================
0x000  CTRL            RW   0     [0] enable: logging on in every slice
0x004  RUN             RW   0     [15:0] run number, written into every log entry
0x008  STATUS          RO   0     [0] ready: table cleared, and every slice's filter
                                  swept and its channel's ``dram_init_done`` seen
0x00C  CAPS            RO   --    [5:0] scoreboard entries per slice (``SB_ENTRIES``)
0x010  REFUSED_OPEN    RO   0     [15:0] writes refused with reason 3, saturating
0x014  REFUSED_CMT     RO   0     [15:0] writes refused with reason 2, saturating
====== =============== ==== ===== =========================================================

Enable changes only while every TID is idle, and RUN only while logging is
off, because entries written around a change of RUN could carry either
number.

Slice registers
~~~~~~~~~~~~~~~

Slice ``n`` (channel ``n``) has its registers at ``0x100 + 0x40 * n``.

====== ================ ==== ===== =======================================================
Offset Name             Mode Reset Fields
====== ================ ==== ===== =======================================================
0x00   RING_BASE_LO     RW   0     [31:0] ring base, bits [31:0] of a beat address
0x04   RING_BASE_HI     RW   0     [8:0] ring base, bits [40:32]
0x08   RING_SIZE        RW   0     [31:0] ring size in beats
0x0C   RING_TAIL        RW   0     [31:0] tail, as a beat offset from the base
0x10   RING_HEAD        RO   0     [31:0] head, as a beat offset from the base
0x14   RING_STATUS      RO   0x2   [0] full: no room for a record, without meaning
                                   while logging is off
                                   [1] room for an open
0x18   OVERFLOW_COUNT   RO   0     [15:0] first stores refused with reason 1, saturating
0x1C   CONFLICT_COUNT   RO   0     [15:0] writes of one TID that met another TID's
                                   pending line, saturating
====== ================ ==== ===== =======================================================

A beat is 32 bytes. Every entry of a slice's ring lies from RING_BASE to
RING_BASE + RING_SIZE - 1. A write that changes RING_BASE_LO, RING_BASE_HI
or RING_SIZE sets the slice's head to 0, so RING_HEAD reads 0 after it. A
write of the value already held leaves the head as it is.

Base and size change only while every TID is idle and the ring's tail equals
its head, and software then writes RING_TAIL to the head (0) before logging
again. Otherwise a marker still pending would land in the changed ring, and
live entries would be lost to the recovery scan. The ring size must be at
least 64 beats when logging is enabled.

Operation seen at the ports
---------------------------

Transactions
~~~~~~~~~~~~

A TID is idle, open or committing. A write to an idle TID opens its
transaction, a commit of an open TID makes it committing, and the commit's
completion makes it idle again and advances its 16-bit epoch. Writes are
posted, reads and commits are answered, and only a refused write is
answered among writes.

========================= =================================================================
Request                   Outcome
========================= =================================================================
read                      The line as left by every write taken before the read, merged
                          by byte enables, including writes of open transactions.
write, idle TID           Opens the transaction, if every ring has room for one more
                          marker; else write error 3, the TID stays idle and is flagged.
write, open TID           A first store (the filter does not hold the line for this
                          transaction) is performed after its undo record is
                          persistent, a repeat store at once.
write, committing TID     Write error 2, not performed.
commit, open TID          Completes when every write taken before it in every slice is
                          persistent and every slice's marker is persistent: kind 2, or
                          kind 3 when the transaction was flagged or a store was refused.
commit, idle TID          Completes at once with kind 2, or kind 3 if the TID is flagged.
                          It writes no marker and leaves the epoch unchanged.
commit, committing TID    Completes at once with kind 3. The pending commit goes on.
========================= =================================================================

A flag is cleared by the commit that reports it. A transaction whose commit
fails has no marker in at least one ring, so recovery undoes it. A line that
one transaction has written is written by no other until that transaction's
completion has been received, because a commit that is still in progress can
fail, and its undo would then write the line back over the other
transaction's bytes. Until software has undone a failed transaction's records
and retired them, no other transaction may write that transaction's lines.

Requests that meet
~~~~~~~~~~~~~~~~~~

========================================== ==================================================
Case                                       Outcome
========================================== ==================================================
Read after write, one line                 The read returns the write's bytes, at any spacing.
Write after write, one line, one TID       The memory ends with the later bytes over the
                                           earlier ones. The first is logged, and a later
                                           one again where the filter has lost the line
                                           since. Such a store is a first store in every
                                           respect, reason 1 included.
Write to a line that another open or       Not allowed to the host. The engine counts it in
committing TID has written                 CONFLICT_COUNT when it meets the other's pending
                                           line, performs it after that line's data write,
                                           and the memory ends with the later bytes. Undo of
                                           either transaction may erase the other's bytes.
                                           The line is pending until its data write is
                                           granted the DRAM port, which can be before the
                                           write's beats are taken, so a write that arrives
                                           around that data write may or may not be counted.
Commit behind writes of the same TID       The completion follows persistence of every
                                           earlier write, repeat stores included.
Write after a commit of the same TID       Write error 2 until the completion is taken, and
                                           after it the write opens a new transaction. A
                                           write or commit taken in the cycle in which its
                                           TID's completion is taken counts as taken before
                                           it.
Two reads                                  Responses return in any order; the TID tells them
                                           apart. Reads with one TID may be outstanding.
Read and commit                            Order of their responses is free.
Write error and commit of its transaction  Order of their responses is free; the commit
                                           fails.
APB access during a core reset             Ends with ``apb_pslverr`` = 1 and no effect.
========================================== ==================================================

Ring overflow
~~~~~~~~~~~~~

Each slice admits a first store only when its ring's free beats, after the
beats of every record admitted and not yet written, the reserved marker
beats and two beats for a wrap, still hold the record's three beats.
Otherwise the write gets write error 1 and the transaction is marked failed
in that slice, which then writes no marker for it. Every open transaction
holds one reserved marker beat in every ring from its opening write until its
commit, so a commit never waits for ring space.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With reads and write acknowledgements returned within 64 cycles, each slice
sustains one repeat store every 2 cycles and one first store every
6 x 24 / ``SB_ENTRIES`` cycles, and never better than 6. A response (the
second read beat, or the acknowledgement) is within 64 cycles when the slice
samples it at most 64 rising edges after the edge that took the request's
last beat. A repeat store's last data beat leaves on the DRAM request port
at most 10 cycles after the slice takes it on ``req_valid``, with no other
traffic. The host channel carries one line a cycle, so the top shows the
repeat-store rate with traffic to at most two channels at a time.

Slice ports
-----------

``ule_slice`` has one clock, ``clk``, and a synchronous reset ``rst_n``
that the top has already synchronized. Its channel is the one that the top
routes to it; the slice does not check the channel bits. Its scan ports are
``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``, on the spine edge, with
``scan_out`` at 0 in the RTL.

Spine request
~~~~~~~~~~~~~

=============== ===== ===== ===========================================================
Port            Dir   Width Description
=============== ===== ===== ===========================================================
req_valid       in    1     A request for this slice; uses one credit
req_op          in    3     0 read, 1 write, 2 commit, 3 abort, 4 sweep
req_addr        in    40    Line address
req_tid         in    8     TID
req_epoch       in    16    The TID's current epoch (writes, commits, aborts)
req_be          in    64    Byte enables of a write
req_data        in    512   Line of a write
req_reserve     in    1     Reserve one marker beat; pulsed to every slice with an
                            opening write, whichever slice takes the write
req_credit      out   1     Returns one request credit for each cycle it is 1
=============== ===== ===== ===========================================================

The top starts with no credits. After ``rst_n`` is released, the slice
invalidates its 256 filter sets, waits for ``dram_init_done`` and then grants
its four credits, one a cycle. It grants one more each time a line of its
input buffer is freed. A request sent without a credit is lost, which the top
never does.

A commit goes to every slice with ``req_valid``. The slice snapshots every log
write and data write decided before it, repeat stores included, and writes a
commit marker once all of them are acknowledged, unless the transaction was
refused a store in this slice. An abort is a commit that writes no marker in
any slice; the top sends it for a flagged transaction. Both release the
transaction's reserved marker beat and are reported on ``cmt_``. When a
commit's completion would wrap the TID's epoch to 0, the top sends a sweep to
every slice after the four reports and returns the completion only once all
four sweeps are reported done. A sweep
invalidates all 256 filter sets (256 cycles) and is reported on ``cmt_``.
Requests behind a commit, abort or sweep are decided after it.

Spine response
~~~~~~~~~~~~~~

=============== ===== ===== ===========================================================
Port            Dir   Width Description
=============== ===== ===== ===========================================================
rsp_valid       out   1     A response beat
rsp_error       out   1     1 write error, 0 read data
rsp_tid         out   8     TID of the request answered
rsp_data        out   256   Read data beat; for a write error [39:0] line address and
                            [43:40] reason
rsp_last        out   1     Last beat of the response
rsp_credit      in    1     Returns one egress credit for each cycle it is 1
=============== ===== ===== ===========================================================

A read answer is two beats on consecutive cycles, bytes 0 to 31 of the line
first. A write error is one beat. Each answer needs one egress credit, which
the slice holds before it issues the read or decides the refusal. The slice
leaves reset with no egress credit, and the top grants two to each slice
after reset.

Commit report
~~~~~~~~~~~~~

=============== ===== ===== ===========================================================
Port            Dir   Width Description
=============== ===== ===== ===========================================================
cmt_valid       out   1     A report, one cycle
cmt_tid         out   8     TID of the commit or abort; 0 for a sweep
cmt_status      out   2     0 marker persistent, 1 no marker (failed), 2 sweep done,
                            3 no marker (logging off)
=============== ===== ===== ===========================================================

Reports leave in the order of the commits, aborts and sweeps. A commit
reports 0 when its marker and every earlier entry of the ring are
acknowledged, 1 when the transaction was refused
a store here, and 3 when logging is off; the last two come once every write
decided before the commit is acknowledged. An abort reports 1 at the same
point. The top fails a commit on status 1 from any slice.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ========================================================
Port               Dir   Width Description
================== ===== ===== ========================================================
cfg_enable         in    1     Logging on
cfg_run            in    16    Run number for every log entry
cfg_ring_base      in    41    Ring base, a beat address
cfg_ring_size      in    32    Ring size in beats
cfg_ring_tail      in    32    Tail, a beat offset
sts_ring_head      out   32    Head, a beat offset
sts_ring_full      out   1     No room for one more record
sts_open_room      out   1     Room for one more reserved marker
sts_overflow_count out   16    First stores refused, saturating
sts_conflict_count out   16    Conflicting writes seen, saturating
sts_entries        out   6     ``SB_ENTRIES``
================== ===== ===== ========================================================

``sts_open_room`` is 1 when logging is off, or when the ring's free beats
exceed the reserved marker beats, the beats of records admitted and not yet
written and a margin of 16 by at least one. The margin covers the opens that
the top can send before it sees the bit fall.

With ``cfg_enable`` = 0 a write is performed in place without a log record and
without filter lookup, and a commit writes no marker but still waits for every
earlier write's acknowledgement.

DRAM-controller port
~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ==========================================================
Port             Dir   Width Description
================ ===== ===== ==========================================================
dram_req_valid   out   1     Request beat valid
dram_req_ready   in    1     Beat taken when valid and ready are both 1
dram_req_op      out   1     0 read, 1 write; the same on every beat of a write
dram_req_addr    out   41    Beat address of the first beat
dram_req_tag     out   7     Tag, returned with the read data or acknowledgement
dram_req_data    out   256   Write data beat
dram_req_strb    out   32    Byte strobes of the write beat
dram_req_last    out   1     Last beat of the request
dram_rd_valid    in    1     Read data beat valid
dram_rd_tag      in    7     Tag of the read
dram_rd_data     in    256   Read data beat
dram_rd_last     in    1     Second beat of the read
dram_ack_valid   in    1     Write acknowledgement: the whole write is persistent
dram_ack_tag     in    7     Tag of the write
dram_init_done   in    1     The controller's port is out of reset and holds nothing
                             from before it
================ ===== ===== ==========================================================

Line A lies at beats 2A and 2A + 1 of its channel's controller, the channel
bits included. A read is one beat and asks for a whole line: two beats come
back, the first (``dram_rd_last`` = 0) from the beat address given and the
second from the next. A write is one to three beats on successive transfers,
with no other request between them, beat ``i`` going to the first beat's
address plus ``i``. A request beat and its valid are held until the beat is
taken. Only the first beat's address and tag count. A data write is two beats
with the line's strobes, a log record three beats and a commit marker one,
all with full strobes except a data write. The two beats of one read return
in order, possibly with idle cycles between them, and are not interleaved
with another read's.

The controller answers in any order but keeps the order of requests to one
address: a read returns every earlier write to that address, and of two
writes the later one persists. Every tag is unique among the slice's
outstanding requests. Read data and acknowledgements have no back-pressure.

The controller's port is reset by the core reset: at ``rst_n`` it discards
partial bursts and every response owed. ``dram_init_done`` rises once it has
done so, and the slice grants no credit before that. Responses that arrive
while the slice is in reset are dropped.

Log format
----------

Each slice owns a ring of ``RING_SIZE`` beats from ``RING_BASE``. The head
advances in hardware, and software advances the tail after retiring entries.
RING_HEAD counts an entry once the slice has started it, so during traffic it
may be ahead of the beats taken on the DRAM port.
The ring holds ``RING_SIZE - 1`` beats at most. An entry is a record of three
beats or a marker of one. A record that would cross the ring's end is written
at offset 0 instead, and the one or two beats skipped hold nothing.

========= ==================================================================
Beat      Record
========= ==================================================================
0         Old line, bytes 0 to 31
1         Old line, bytes 32 to 63
2         Header
========= ==================================================================

A marker is a header alone.

============= ============================================================
Header bits   Field
============= ============================================================
[7:0]         Type: 0x52 record, 0x4D marker
[15:8]        TID
[31:16]       Epoch
[63:32]       Sequence number
[103:64]      Line address (0 in a marker)
[119:104]     Run number
[223:120]     0
[255:224]     CRC-32
============= ============================================================

The sequence number counts entries in the slice's ring from 0 after each core
reset. The CRC-32 is the IEEE 802.3 one (reflected, polynomial 0xEDB88320,
initial value and final inversion 0xFFFFFFFF) over the record's bytes in
order: beat 0, beat 1, then header bytes 0 to 27. A marker's covers header
bytes 0 to 27. Byte ``j`` of a beat is bits [8j+7:8j].

Recovery
~~~~~~~~

After a power failure, with logging off, software scans each ring from its
tail for the entries of the current run number with a good CRC whose sequence
numbers follow one another, and stops at the first break. A transaction
(TID and epoch) is committed when all four rings hold its marker. Every record
of any other transaction is undone, newest first, by writing its old line
back. Software then sets each tail to its head, increments the run number in
persistent memory, writes RUN, and enables logging. The same steps follow
every core reset, since the reset restarts sequence numbers and epochs.

Software reads each ring from its channel's controller by a path other than
this block. A host read of line A through this block reaches beats 2A and
2A + 1 of channel A[1:0] only. A ring is contiguous in beat addresses, so of
its beats only those whose address bits [2:1] equal the channel can be read
that way.

The persistent copy of each tail holds the sequence number expected there,
and the scan accepts its first entry only with that number, because once a
tail has caught up with its head the previous lap's entries still carry the
current run number and consecutive sequence numbers. No ring may hold
entries of two transactions with the same TID and epoch, so software retires
or undoes a transaction's entries before its TID can come round to the same
epoch again (65,536 commits of that TID).

Because recovery stops at the first entry that did not persist, an entry
counts as persistent only when it and every earlier entry of its ring are
acknowledged. A first store's data write is released only then, and a
marker is reported only then. Acknowledgements can come in any order, so a
slice keeps the acknowledged prefix of its ring.

No ring's tail, nor its persistent copy, may pass a transaction's marker
until the tail of every ring has passed all of that transaction's records.
Records of a transaction that recovery or software has undone may be passed
at once.

Resets
------

======================= ==================================================================
Reset                   Effect
======================= ==================================================================
``rst_n`` alone         Every core-domain register returns to its reset value: the
                        registers above, credits, counters, pipelines and buffers. Open
                        transactions, responses owed and requests taken are lost. After
                        release the table is cleared (256 cycles), each slice sweeps its
                        filter (256 cycles), waits for ``dram_init_done`` and grants
                        credits; ``host_req_ready`` rises after the table clear.
``apb_presetn`` alone   Resets the APB interface only. An access cut by it may or may not
                        have taken effect. Core traffic is not disturbed.
Both                    As ``rst_n``; the APB side is ready once both are released.
======================= ==================================================================

Minimum lengths: ``rst_n`` low for 128 ``clk`` cycles with ``clk`` running,
which covers the two-stage synchronizers, the reset tree, the 64-cycle DRAM
response bound and three ``apb_pclk`` cycles for the APB side to see it.
``apb_presetn`` low for 4 ``apb_pclk`` cycles with ``apb_pclk`` running. Both
clocks run throughout a reset. With ``test_mode`` = 1 the synchronizers are
bypassed and both resets act directly.

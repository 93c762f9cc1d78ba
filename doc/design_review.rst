Lumby-ULE design review
=======================

The Lumby-ULE design plan was reviewed before design work by readers who had
only the requirements and the plan. They worked concrete cases through it
(area and pins against the floorplan, budgets across boundaries, clocks,
power and the design's own hazards) and reported only faults that they could
show. Every finding was settled in the plan or in the Lumby-ULE interface
specification, and no target was eased. The last column names what will
cover each one: runs of the slice testbench (``tb/ule_slice_tb.sv``) and the
top testbench (``tb/ule_top_tb.sv``), the message, pipeline and reference
models in ``model/``, and layout runs.

Finding 19 came later, from the slice's mutant check, whose survivors
included the third and fourth entries of the read wait buffer, which no input
could fill.

Findings
--------

== ============================================= ======== ============================================ ============================================
#  Failing case                                  Severity Fix                                          Covered by
== ============================================= ======== ============================================ ============================================
1  A commit sent on its own path reaches a slice high     Commits travel in the request stream behind  Message model (marker only after every
   before a repeat store of the same TID, so its          every earlier write, to all four slices.     earlier acknowledgement), and slice run
   marker is acknowledged while the store is              Each slice snapshots every write decided     ``commits`` with a commit right behind
   still queued.                                          before the commit, repeat stores included,   a repeat store and behind a stalled write,
                                                          and writes the marker once all are           with acknowledgements reordered
                                                          acknowledged.
2  A repeat store matches no scoreboard entry,   high     Host reads, old-line reads and repeat-store  Pipeline model, and slice run ``collisions``
   so a read of the same line decided one cycle           data writes leave in decision order through  with read after write and write after write
   later reaches the port first and returns               one issue queue, and the DRAM controller     on one line at every spacing from 0 to 12
   stale data.                                            keeps the order of requests to one address.  cycles
3  A full ring stalls a first store, the slice   high     A first store without room is refused with   Top run ``overflow`` with a small ring:
   runs out of credits and the commit that would          write error 1 and not performed, and its     refusals, commits still complete, a watchdog
   let software free the ring can no longer               transaction's commit fails. Admission keeps  for hangs
   enter.                                                 the reserved marker beats and a wrap free.
4  Returned old lines and host read data have    high     Three staging rows are reserved before an    Slice run ``backpressure`` with
   nowhere to go when the request port or the             old-line read issues. A host read or write   ``dram_req_ready`` and egress credits held
   host response stalls (24 reads need 72 of 64           error needs an egress credit first.          back for long stretches and the scoreboard
   staging rows).                                                                                      full, and top run ``stalls`` with
                                                                                                       ``host_rsp_ready`` low
5  After an epoch wrap or a core reset the       high     After a core reset the table is cleared and  Slice run ``epoch`` through a wrap and
   filter hits on an entry of an earlier                  every filter swept before the first credit.  its sweep, the message model with a two-bit
   transaction, and no undo record is written.            A commit that wraps an epoch completes only  epoch, and the four-state simulation from
                                                          after every slice has swept its filter.      unknown macro contents
6  The single-port table gives a stale epoch or  high     Table writes pass a write register that is   Top run ``commits`` with requests of one
   state when a TID is reused right after its             forwarded to lookups of the same TID. The    TID back to back at every spacing around
   commit, or commits right after its opening             ingress gives up a cycle for each write, and open, commit and completion
   write.                                                 the epoch is written as its completion
                                                          leaves.
7  Two open transactions write one line, and     high     None in hardware, because undo records hold  Top run ``collisions`` checks
   undo of one erases the other's committed               whole lines. The host must not do it, and    ``CONFLICT_COUNT``, and the ``powerfail``
   bytes.                                                 the slice counts the case when it meets a    run keeps to the host rule
                                                          pending line.
8  A same-TID merge races with the entry's data  high     A merge holds the entry's data write until   Pipeline model, and slice run ``collisions`` with
   write, which reads the rows before the merge           both masked writes are done, the input       the acknowledgement in each cycle around the
   lands.                                                 stalls for them, and byte enables are ORed   merge
                                                          into the slot's strobes.
9  At 24 entries the 144-cycle lifetime has no   high     The old line is streamed into the record     Sustained workload, figure
   room for waits for the port, giving about 149          with the header last. The plan counts 143 of ``first_store_cycles``
   cycles and one first store every 6.2.                  144 cycles and sets the arbiter's order.
10 With stores spread over four channels the     medium   None in the design, because the host carries Sustained workloads of both testbenches
   host channel gives each slice one store every          one line a cycle. The top measures the rate
   4 cycles, so the repeat-store rate cannot              with at most two channels at a time, the
   show at the top.                                       slice at its own ports.
11 A read of a line with a pending first store   medium   A read wait buffer, so the input stalls only Slice run ``collisions`` parks reads (two at
   stalls its slice for about 140 cycles and,             when it is full (two entries, finding 19).   most, one a credit), and top run ``parked``
   through the credits, every other slice.                                                             holds two reads parked in one slice at the
                                                                                                       64-cycle latency while two other slices
                                                                                                       keep one repeat store every 2 cycles
12 With a marker in one ring and not in another, medium   Committed means a marker in all four rings.  Reference model's recovery and top run
   recovery ring by ring tears the transaction.           Entries carry sequence numbers and a CRC,    ``powerfail``
                                                          and recovery stops at the first break.
13 The four-line buffer of the credit loop is    medium   Counted: 4 x 645 bits, about 2,600 flops and First synthesis of ``ule_slice``, cell and
   missing from the area.                                 940 um2, in the 128 x 128 um slice.          area count
14 The host budget leaves out setup and the      medium   About 250 ps usable, so the host inputs go   Placed timing of ``ule_top`` at SS
   window of the port registers.                          straight into flops at the pins.
15 The hold cells for the macros' 50 ps hold are medium   About 45 ps on about 1,270 pins per slice,   Routed hold of ``ule_slice`` at FF
   missing from the area.                                 counted, with room beside each pin edge.
16 A top chain holds ``clk`` and ``pclk`` flops  medium   No chain mixes clocks. The ``pclk``          Scan shift simulation through every chain;
   and shifts across asynchronous clocks.                 registers have a chain of their own.         the crossing check leaves ``shift`` out
17 After a core reset, responses to earlier      medium   Reset longer than the response bound,        Top run ``resets``: each reset alone, in
   requests reuse tags, full credits let a write          responses dropped in reset, the DRAM port    mid-traffic, at minimum length, together,
   reach a slice still in reset, and gated                reset with the core, credits from zero, gate from a random start, and in each cycle of an
   registers keep stale valid bits.                       enables that include the reset.              APB transfer
18 A first store's way write collides with the   low      The filter port is arbitrated. A slice takes Sustained workload
   next request's lookup on the single-port               at most one request every 2 cycles, which
   filter.                                                leaves a cycle.
19 The read wait buffer has four entries, but a  low      The buffer has two entries, one per egress   Slice run ``collisions`` fills both entries,
   read parks only with an egress credit and the          credit (``WAIT_ENTRIES`` =                   top run ``parked``, and the slice's mutant
   top grants two, so two entries can never be            ``EGRESS_LINES``).                           check on the two-entry design
   filled and their cells serve no function.
== ============================================= ======== ============================================ ============================================

Layout runs
-----------

The findings that need a layout were taken up on the routed layouts of both
levels. The run names are those of ``runs/runs.csv``.

== =================================================================================================
#  Run and result
== =================================================================================================
9  In the release run make-signoff-14, the top's gate simulation of the workload on the routed
   netlist (cells without delay) passes from all four starts, the workload gives one first store
   every 8.750 cycles in the slowest slice at 16 entries, as the RTL does, and setup is met at SS
   on the same layout (+41.9 ps).
14 The host ports meet setup and hold at every corner in both modes in make-signoff-7, with the
   650 ps budget counted from the top's registers' mean clock arrival. Flat timing of the four
   slices inside the top, which counts from a register that the sign-off helper takes at the mean
   of all registers (24.4 ps before that mean at SS in the router's timer, 25.2 ps after it in
   OpenSTA, run flat-ref-1), meets setup at SS by +38.2 ps and hold at FF by +11.1 ps in
   ``func``, the lower of the two timers on each side of the ports, and hold at FF by +9.7 ps in
   ``shift`` (the router's timer only). The top repairs setup to 40 ps
   on its routes, because flat timing reads the host response outputs 12 ps worse than the top
   alone does (``runs/release-1.2.rst``).
15 Hold at FF of the routed slice, memory inputs included, is met in make-signoff-7 (+11.6 ps).
   ``make cell-count`` counts 3,212 hold cells in the slice.
16 The scan flush of make-signoff-7 shifts a pattern through all 40 chains of the routed top with
   the routed slices. The crossing check leaves ``shift`` out and judges no scan path, which
   ``signoff/pending`` records (``hierarchy:shift-crossings``). No chain mixes clocks by
   construction (``runs/place_top.rst``, Scan).
== =================================================================================================

Second reading
--------------

A second reading of the plan worked through the log's recovery, restarts and
resets, and found six further cases. The rules below are adopted in the
sections named, of the interface specification or, for the merge, of the
design plan.

== =========================================== ============================================= ============================ ============================================
#  Failing case                                Rule adopted                                  Section                      Covered by
== =========================================== ============================================= ============================ ============================================
1  One ring's tail passes a transaction's      No tail, nor its persistent copy, passes a    Recovery                     Top run ``powerfail`` with tails advanced
   marker while another ring still holds its   transaction's marker until every ring's tail                               by the software rule, and the reference
   records, so recovery undoes a committed     has passed that transaction's records.                                     model's recovery
   transaction.
2  Markers of an earlier run make an           Every record and marker carries a run number. Log format, Recovery         Top run ``powerfail``: power failure,
   uncommitted transaction look committed      Software keeps it in persistent memory and                                 recovery, restart with the next run number,
   after a restart, since epochs and sequence  increments it after recovery, before logging                               then a second failure
   numbers restart at reset.                   is enabled. Recovery ignores other run
                                               numbers.
3  A store merged into an entry whose data     No merge once the first hold-buffer read of   Slice pipeline (Decision) in Slice run ``collisions`` with the write in each
   write has started is lost, because the      the entry's data write has started. The write the design plan              cycle around the first hold read, and the
   first beat has left with the old bytes.     waits at the input until the entry is freed                                pipeline model
                                               and is then looked up again.
4  Commits of other channels use up a full     Opening a transaction reserves one marker     Transactions, Ring overflow  Top run ``overflow`` with a long
   ring's marker reserve, so a long            beat in all four rings. An opening write that                              transaction while other TIDs commit, write
   transaction's marker has no room or         finds a ring without room gets write error 3                               error 3 and its commit
   deadlocks.                                  and the TID stays idle. A commit of an idle
                                               TID writes no marker.
5  A transaction with a refused store has no   The refusing slice writes no marker and the   Transactions                 Top runs ``overflow`` and ``powerfail``:
   safe outcome in the log.                    commit fails. No other transaction may write                               commit kind 3, no marker in that ring,
                                               its lines until software has undone and                                    recovery undoes it
                                               retired its records.
6  A core reset alone leaves the DRAM          The controller's port is reset with the core, DRAM-controller port, Resets Top run ``resets`` with responses outstanding
   controller mid-burst, with responses owed   discarding partial bursts and every owed                                   and ``dram_init_done`` held low for a random
   that can match reused tags.                 response. The slice grants no credit until                                 time. Slice run ``reset`` checks that no
                                               ``dram_init_done`` confirms it.                                            credit comes before it.
== =========================================== ============================================= ============================ ============================================

Two points were seen in the review but not worked through. The interface
specification now settles both.

============================================ ============================================ ============================================
Case                                         Rule adopted                                 Covered by
============================================ ============================================ ============================================
An APB read meets a core reset               Ends with ``apb_pslverr`` = 1 and zero data, Top run ``resets`` with the core reset in
                                             never with data from registers being cleared each cycle of an APB read
                                             (APB, east edge).
A three-beat record meets the ring's end     Written whole at offset 0. The one or two    Slice run ``overflow`` with 0, 1 and 2
                                             beats skipped hold nothing (Log format).     beats left at the end, and the reference
                                                                                          model's recovery across the wrap
============================================ ============================================ ============================================

Memory clock gating
-------------------

The plan's Power section, which puts every memory clock pin behind a gate of
its own, was reviewed in the same way by a reader who had only the
requirements, the plan and the interface specification. The reader worked
the enable timing at SS and FF and in ``shift``, the filter's sweep after
reset, the read register beside the buffers, a read and a write of one row,
a core reset in mid-traffic, a four-state reset and the power arithmetic.
No access was found lost, added or moved in any of them. Five findings
follow, and the plan was changed for each.

== ============================================= ======== ============================================ ============================================
#  Failing case                                  Severity Fix                                          Covered by
== ============================================= ======== ============================================ ============================================
1  The plan said that the table reads the        medium   The read stage uses only the read of the     Top testbench on RTL and on both netlists,
   ingress head's entry in every cycle that the           cycle in which it takes the head, keeps its  with an assertion that the table is read
   head waits. A write taken before its TID's             own copy, and marks a head whose TID's       only when a read is issued. No case of the
   completion and decided after it would then             completion has left since, so the other      fixed testbench is known to hold a write at
   find the TID idle and open a new transaction,          reads were never used. The table now reads   the ingress head across its TID's
   where write error 2 is due. If the reads are           only in that cycle, and the plan says so.    completion, and none was added.
   unused, the 60.5% duty is not needed.                  Its duty falls from 60.5% to about 19.5% of
                                                          the workload's cycles.
2  The plan claimed that a gate's enable has no  low      The claim is withdrawn. The gates' enable    Sign-off hold at FF in ``func`` and
   hold concern. At FF the gate's clock pin is            pins are hold endpoints like any other and   ``shift`` on the release layouts
   only a short gate delay ahead of the mean,             are repaired at FF in both modes.
   and a register up to 30 ps early can clock
   before it.
3  Nothing observes the gates. A gate held open  low      The release run's power step gives each      ``make power-duty-gated`` in ``make
   passes every test, since the macro's own               gated memory pin's toggle rate, which is set signoff``: toggle rate against duty for
   enable still decides the access, and no run            against its enable's duty. No assertion was  every memory clock pin
   measures the saving.                                   added, as the testbench is fixed.
4  The plan gave the memory pins the slice's 15  low      The Power section now names the clock tree   ``make clock-tree-slice`` and ``make clock-
   ps of skew, where its Clock tree limits table          limits.                                      tree-top`` on the release layouts
   gives the slice 30 ps.
5  The plan's totals did not recompute from its  low      Duties are given to four digits. Release     None beyond finding 3
   three-digit duties, and release 1.2's total            1.2's total is 321.1 mW by groups (321.0 mW
   by groups is 321.1 mW, not 321.0 mW.                   is sign-off's own figure).
== ============================================= ======== ============================================ ============================================

The reader also found that the plan's Memories section reserved three
staging rows per record where its pipeline section gives each scoreboard
entry two fixed rows. The Memories section now says two.

DRAM-port arbitration
---------------------

The change to the slice's DRAM-port arbiter (the shortest request first) and
to the freeing of a first store's entry (when its data write is granted) was
reviewed in the same way by a reader who had only the requirements, the plan
and the interface specification. The reader worked starvation and the
interface's ordering and write-ahead rules under the new order, every request
that can meet a line from three cycles before the grant of its data write to
two cycles after, and the lifetime table at 16, 24 and 32 entries, checked
with a cycle model of the table. No source was found to wait indefinitely and
no rule was found broken. Six findings follow.

== ============================================= ======== ============================================ ============================================
#  Failing case                                  Severity Fix                                          Covered by
== ============================================= ======== ============================================ ============================================
1  The plan said that a record's beats are       medium   The design asks for the port only once the   Slice run ``random``, with idle cycles
   forwarded to the port as they arrive. With             second beat has been written, and reads the  between the read beats of 30% of reads. No
   idle cycles between the two read beats, a              record from the staging rows. The plan's     rate figure is taken with such gaps.
   record granted on the first beat would hold            Pipeline section now says so.
   the port until the second, about 50 port
   cycles a first store.
2  The new order names no place for a read       medium   None in the design. Decisions already wait   Slice case ``read_parked_merge`` (a parked
   released from the read wait buffer. Served             while a released read is still to enter the  read and a same-TID write behind it), top
   below the issue queue, it could wait behind            issue queue, so the read goes in ahead of    run ``parked``. No run parks a read behind
   repeat stores indefinitely, or a same-TID              anything decided after it. The Pipeline      repeat stores at the full rate.
   write released with it could pass it.                  section now says so.
3  A read decided in the cycle in which its      low      None in the design. The read wait buffer     Slice case ``write_after_data_start`` (a
   entry is freed parks, and if the free only             marks a read pushed in the free cycle of its write and a read of the line at every
   released reads parked before it, the read              entry as released at once. The Pipeline      spacing across its data write)
   would never be issued.                                 section now says so.
4  The line stops being pending when its data    low      The interface specification says that a      Conflict-count checks of both testbenches
   write is granted, possibly before its beats            write that arrives around the other TID's
   are taken (``dram_req_ready`` low), so a               data write may or may not be counted. The
   conflicting write near that time may not be            plan says "granted" where it said "issued".
   counted in CONFLICT_COUNT, which no port
   shows.
5  The workload measures the rate at fixed pairs low      None. The rate is measured at fixed pairs of Sustained workload at fixed pairs only. The
   of latencies, with acknowledgements in order           read and acknowledgement latencies up to 64, random-latency runs check function and give
   and read beats back to back, where the rate            reads faster than acknowledgements among     no rate figure.
   is promised for any latencies within 64.               them. The reader's cycle model held the rate
                                                          with random latencies.
6  The arbiter paragraph reported a past result  low      Reworded in the present tense, with old-line None
   and said that old-line reads "cannot hold the          reads delaying the others for a bounded
   others off for long", while at 32 entries the          time.
   reader's model had records wait up to 100
   cycles behind them (with the rate
   unaffected).
== ============================================= ======== ============================================ ============================================

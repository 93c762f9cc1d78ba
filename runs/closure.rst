Closure runs
============

These runs took both levels from the first full pass (make-signoff-1, at
commit 557c51f) towards sign-off. They changed the read wait buffer, the
benches, both clock trees and the way hold is repaired, and then rebuilt both
layouts. Every run here used four threads. Runs named ``trial`` ran from a
copy of the flow scripts in a scratch folder and were not kept. The table of
runs and their commits is ``runs/runs.csv``.

Clock across the hierarchy
--------------------------

make-signoff-1 failed flat timing on port paths only: setup at SS by up to
30.0 ps on host and ``dram*_req_ready`` inputs, hold at FF by up to 2.3 ps on
ten ``host_rsp_data`` outputs. The port budgets count from the mean clock
arrival of the registers, and in the flat design that mean takes in the
slices' registers, which stood 42 to 55 ps after the top's own at SS.

The tree builder counted each slice by the insertion in its view when it
built the tree. The step that evened the tree out again on the global routes
and on the extracted wires then moved the top's own registers earlier: in
run 9 their mean arrival at SS went from 516.6 ps after the tree to 414.4 ps
at the end (``runs/route_top.rst``), and in the trial recorded in
``runs/checks_timing.rst`` the top's mean moved to 340 ps while the slices'
clock pins could come no earlier than about 109 ps, because the slices' own
insertion stood behind them. The slice's tree was long for a block of 145 um:
seven to nine levels of RVT buffers, and below each of its 56 ``ICGx1`` clock
gates two more levels, to which the rest of the tree was balanced.

Three changes went in, each seen first on the tree stage of a copy of the
slice's placed database (``6_place.odb``):

================================================ ===================== ============ ==============
Slice tree stage (builder's estimate)            Latency (ps)          Levels       Tree hold TNS
                                                                                    at SS (ps)
================================================ ===================== ============ ==============
Layout 4: RVT buffers, no skew bound             298.9 to 318.0        8            -52,216
Trial: RVT buffers, skew bound 20 ps             360.6 to 374.9        10           -60,269
Trial: SLVT buffers, skew bound 20 ps            232.3 to 243.1        8            -46,236
Layout 5: SLVT buffers, skew bound, x4 SLVT      214.4 to 224.5        7            -36,960
gates, scan chains ordered by leaf
Layout 6: as layout 5, memory clock buffers at   214.4 to 224.5        7            -36,979
the M5 straps
================================================ ===================== ============ ==============

The skew bound stops the builder from spending skew on data paths, which had
left the slice's port registers up to 59 ps after the mean. At the top the
tree is built the same way, and the tree-evening step is gone. In its place
each slice clock pin has a buffer of its own, and its feed (the net it hangs
on, a net above it up to the clock port, or one of the three nets below it
nearest to the slice) and its cell are chosen so that the slice's registers,
at the pin's arrival plus the insertion of the slice's view at the pin's
slew, land nearest the top registers' mean at SS. The mean moves with the
load that the feed takes on, so it is taken again for each candidate. This
runs after the tree and again on the global routes. The top's two memory
clock pins are fed the same way, with no insertion, from the nets of the six
register leaves nearest to them and those above and below.

Results on the rebuilt layouts (check-top-12, flow's own extraction; the
release run repeats them with sign-off's):

=========================================== ===================== ======================
Figure at SS                                make-signoff-1        check-top-12
=========================================== ===================== ======================
Slice tree, insertion and skew              273.4 to 298.4, 25.0  195.2 to 214.9, 19.7
Top's own sinks, insertion and skew         312.1 to 387.5, 75.4  330.8 to 355.2, 24.3
Across the hierarchy, insertion and skew    312.1 to 412.9, 100.8 330.8 to 358.4, 27.5
Slices' registers against the top's mean    +42 to +55 (flat,     +5.5 to +7.5 (flow
                                            sign-off extraction)  extraction)
Worst clock-path slew                       212.5 (top), 74.1     51.6 (top), 50.0
                                            (slice)               (slice)
Flat timing, setup at SS                    -30.0                 +18.2
Flat timing, hold at FF (func, shift)       -2.3, -2.3            +9.9, +6.6
=========================================== ===================== ======================

Two further misses were met on the way and mended:

- The first rebuilt top read -0.5 ps of hold at FF in ``shift`` on the
  ``pclk`` chain head (``scan_in[39]`` into ``u_reset.u_apb_sync.stage1``),
  which the shift-mode stage had repaired before routing. A routed
  shift-mode stage (``9_shift``) now mends such paths on extracted wires
  with a 3 ps margin. At the 6 ps margin of the functional stages the stage
  added 1,929 hold cells, to every shift path within 6 ps, where one path
  failed; at 3 ps it added 184. The 3 ps lies below the 4 to 6 ps by which
  flat timing has read a block's hold worse than the block alone; flat
  timing in ``shift`` at FF came out at +6.6 ps (flow extraction) and +8.4 ps
  (make-signoff-2).
- Detailed routing moved the slices' registers 2 to 14 ps later against the
  top's than the global routes had put them (in three runs). In one of them
  the flat design's host inputs kept 1.4 ps of setup slack where the top's
  own timing read 6.2 ps. The feeds now aim 7 ps early at the global routes;
  the 7 ps is taken from those runs, not derived.

The slice's first rebuild failed the static drop at 1.0141% against its 1%
share, at a memory clock buffer that legalization had put at the end of a
row beside a macro (``memory_clock5568`` at 55.8, 127.2 um, 7.1 mV); the
next worst points were two other memory clock buffers. This was read as the
buffers' current running along the rail to a distant strap, which was not
measured itself. The memories' clock buffers now stand at the nearest M5
strap of the cell grid clear of the macros, and the drop is 0.679% (VDD) and
0.611% (VSS) in signoff-slice-6 and make-signoff-2.

Hold cost
---------

Layout 4 of the slice held 9,176 hold buffers among 49,271 placed cells, and
run 11 of the top 12,147 among 49,379. The worst hold paths before repair
were read on the slice's tree stage, with each failing endpoint sorted by its
pin and by whether an input port reaches it:

============================================ ========= ========== =============
Slice endpoints below the 10 ps margin       Endpoints Worst (ps) Sum below 0
(trial, SLVT tree)                                                (ps)
============================================ ========= ========== =============
``D`` pins reached from input ports          1,028     -55.8      -43,885
Scan ``SI`` pins                             1,321     -54.9      -492
============================================ ========= ========== =============

The input paths carry the budget of 0 ps for hold, counted from the mean
arrival, against a capture register that sits late in the tree and the 5%
early derate on the reference pin: about 0.05 x 220 ps of derate, 8 ps of
uncertainty and 10 ps of hold time, before any skew. The scan paths fail by
little, but the chains had been cut by location before the tree, so a
flop's neighbour in its chain hung on another leaf, and the common path
credit (which every hold analysis of the flow and of sign-off applies) was
lost below the split. Three changes followed:

- Scan chains are ordered again after the tree (``flow/slice/scan_order.tcl``),
  by the leaf net that clocks each flop, in a snake over the leaves and
  within each leaf. 10,847 of the 11,781 neighbour pairs now share a leaf.
  Chains keep their flops, ports and lengths.
- Hold is repaired once, on the global routes, with the 10 ps margin, and the
  routed stage mends only what falls below 6 ps. The tree stage repairs
  setup only.
- Hold repair may use the HB delay cells, which the platform bars with the
  other small cells.

Builds and trials of the slice, each from the same placed database:

================================================= ============ =============== =========== ==========
Slice                                             Failing      Hold cells at   Hold cells  Placed,
                                                  endpoints at global route   in all      taps and
                                                  hold repair                             macros
                                                                                          aside
================================================= ============ =============== =========== ==========
Layout 4                                          not read                     9,176       49,271
SLVT tree, hold at tree, routes and routed        3,253 (tree) 1,602           7,411       46,626
Trial: hold once on global routes                 3,065        5,008           6,454       45,642
Scan chains ordered by leaf                       1,260        3,100           about 3,230
With x4 SLVT gates                                1,249        3,156           3,368       42,650
Layout 6: memory clock buffers at the straps      1,263        3,181           3,400       42,701
================================================= ============ =============== =========== ==========

A trial that clocked the input registers 30 and 40 ps early instead
(``set_clock_latency`` on their clock pins, built as skew) cut the tree's hold
TNS from -46,236 to -7,758 ps but moved the misses to the paths behind those
registers: 4,002 endpoints and 6,203 hold cells. It was dropped. About 1,000
input registers of each slice still take about three hold cells each. They
come from the slice's own budget of 0 ps for hold at its inputs; the top
drives every one of them from a register or a band buffer, and flat timing
finds 10 ps or more of hold slack there, but the slice's budget was not
relaxed to the top's clock-to-output.

Mutants of the slice
--------------------

The slice's whole run signoff-slice-5 caught 23 of 30 drawn mutants (85%
needed), with survivors that need hold slots above 25 (at most 26 of 32 are
ever busy at 16 scoreboard entries), a third or fourth parked read (two
egress credits allow two), bytes whose strobe is 0, and a memory enable that
only costs power. Three changes answered them:

- The read wait buffer was sized from the credits (two entries, commit
  df22d5e; design review finding 19), so the two entries that no input could
  fill are gone.
- Every slice run now ends with a check at the ports that every resource is
  back: the request credits, the egress credits, both wait entries, every
  scoreboard entry with its staging rows, and at 32 entries every hold slot.
  Each part was seen to fail on a copy of the RTL that leaks the resource.
  The memory wrappers assert that no memory is enabled without a use.
- The bench runs at ``ULE_SB_ENTRIES=32`` as well (all 11 runs pass in the
  simulator), where its resource check catches faults like mutants 4, 21 and
  28. The sign-off command cannot count it: it builds its mutants from the
  design's own defines, so an extra bench with the define fails with no
  mutant on (``sts_entries 16, expected 32``). It is left out of
  ``signoff/ule_slice.toml``.

The mutant check then caught 24 of 30 (80%), with 19 of 20 in control
logic. The six survivors are listed in ``signoff/pending`` with the reason
for each. They are judged equivalent at 16 entries by reasoning, not by
proof.

Workload figures at the top
---------------------------

The top's bench prints the repeat-store latency from its workload run: each
slice takes eight single repeat stores with the design idle before each, and
the figure is the worst number of cycles from the store's entry into its
slice (its acceptance at the host port plus the four edges that the plan
gives for the way to the slice) to its last data beat on that slice's DRAM
port. It is 8 cycles against the limit of 10, as at the slice. With the DRAM
write port slowed to accept beats in 40% of cycles during that phase, the
figure rose to 17, which the goals check fails.

A new run, ``parked``, holds two reads parked in one slice behind a pending
first store at the 64-cycle latency while two other slices take 52 repeat
stores each. Both keep one repeat store every 2.000 cycles in all four
phases. On a copy of the RTL whose wait buffer always reports full, the run
fails with 16 errors and the figure goes to 142 cycles.

Host reads to all four channels at the 64-cycle latency give 27.4 lines per
thousand cycles in each slice (one every 36.5 cycles). An egress credit
comes back every 73 cycles, so 19 egress lines per slice would carry a read
every 4 cycles and 37 every 2. This is a limit of the design, not a target.
The top's bench has 12 runs, 9.9 s together, with 98.7% of lines and 97.3%
of branches covered.

Cells by kind
-------------

``make cell-count`` on the final databases (placed cells, fill aside):

============== =========== =========== =========== ===========
Kind           Slice,      Slice,      Top,        Top,
               layout 4    layout 6    run 11      route-top-12
============== =========== =========== =========== ===========
Logic                      35,026      21,396      21,340
Repair                     3,322       11,616      11,850
Hold           9,176       3,400       12,147      3,489
Port buffers   144         144         3,769       3,769
Clock tree     533         745         428         670
Taps           3,551       3,551       3,490       3,490
Placed, taps   49,271      42,701      49,379      41,141
and macros
aside
============== =========== =========== =========== ===========

The counts of layout 4 come from its sign-off netlist, which lists hold and
tree cells by name; its logic and repair cells were not split. The last row
is counted as the sign-off command counts placed cells. Four slices and the
top now place about 212,000 such cells, against about 246,000 before and
about 126,000 in the plan's first estimate, which ``doc/plan.rst`` (Cell
count) corrects.

Not done
--------

- The top's chains were not ordered by leaf; its shift-mode hold cells
  (2,331 at the tree stage) are the top's largest share.
- The top's repair buffers (11,850) were not analysed; most sit on the
  spine's long broadcast and response wires.
- The slice's input budget of 0 ps for hold was kept, so about 1,000 input
  registers of each slice keep about three hold cells each.

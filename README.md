# Lumby-ULE

Lumby-ULE is a write-ahead undo-log engine on the write path of a CXL
memory-expansion controller. Every store to persistent memory is held until
the old contents of its line have been appended to a log ring in the same
DDR5 channel and acknowledged persistent, and only then is the in-place write
released. The design has two levels on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C):
the hardened partition `ule_slice`, placed four times (one per channel, nine
SRAM macros each), and the top `ule_top` with the shared ingress, egress,
transaction table, commit sequencer and APB register file (two SRAM macros),
38 macros in all.

![ule_top, routed: four slices in a 2x2 array, the south pair mirrored, the spine between the rows and a band of rows at each DRAM edge](runs/ule_top.png)

The picture is drawn by `make pictures` from the routed top of
release 1.3 (make-signoff-11); `runs/ule_slice.png` shows the routed slice of
release 1.3 without its wires (`make pictures`, `make picture-slice-routed`). The specification is in `doc/`: `plan.rst` (units, pipeline,
memories, budgets, floorplan, cell count, clocking and test),
`interface.rst` (ports, registers, log format, recovery, resets),
`design_review.rst` (review findings and what covers each) and
`integration.rst` (hand-off notes for chip integration). Run records are in
`runs/`, with the table of runs and their commits in `runs/runs.csv`, the
closure work in `runs/closure.rst` and the release runs in
`runs/release-1.0.rst`, `runs/release-1.1.rst`, `runs/release-1.2.rst` and
`runs/release-1.3.rst`.

## Status

**Not signed off.** Release 1.3 is commit 7ec3e07, built and judged by one
`make signoff` from a fresh clone with an empty build folder (run
make-signoff-11, `runs/release-1.3.rst`); all 24 steps pass. Release 1.2 is
commit 3764cf2 (make-signoff-7, `runs/release-1.2.rst`), release 1.1 is
commit 1b42b02 (make-signoff-3, `runs/release-1.1.rst`) and release 1.0 is
commit 4390db4 (make-signoff-2, `runs/release-1.0.rst`). In release 1.3, as
in release 1.2, the slice's whole run ends in SIGNOFF OPEN, with every check
passed but mutants (24 of 30, 85% needed), and the top's in SIGNOFF OPEN,
with every check passed but `levels`, which stays open because the slice's run is OPEN and
not PASS. Both open items are listed in `signoff/pending`. Chip integration
should take release 1.3 (commit 7ec3e07). Three of its targets, bounds on
how far timing may fall from release 1.2's, are missed narrowly, with
positive slack at sign-off: the top's setup at SS (+35.5 ps) and flat setup
(+28.0 ps) are 0.2 ps under release 1.2 less 10 ps, and the top's hold at FF
in `shift` (+5.0 ps) is 1.8 ps under release 1.2 less 3 ps (second table,
open items and `signoff/pending`). The top's goal `first_store_cycles_scaled`
is missed on release 1.3's RTL, 6.50 against 6.0, as measured by the
workload's long first-store phase (Throughput below).

Release 1.3 is power recovery on release 1.2. Every memory clock pin is
gated by its own access, and the top's transaction table is read only when
its read stage takes the ingress head. The whole design's workload power
falls from 321.0 to 159.1 mW. Its first release run, make-signoff-9 at
commit 0566893, failed `cell-count` (the top at 34,045 placed cells against
34,000) and missed the slice's 15 ps skew (20.1 ps). Two changes followed,
each tried in a development build first. The slice's hold repair now keeps a
25 ps reserve on its DRAM inputs, which the top had padded with 809 hold
cells. The slice's memory gates now stay on the clock net through the tree
builder, which balances each memory behind its gate, where make-signoff-9
hung them back on the tree afterwards and the load of four of them on upper
nets made the registers below later. The second table gives make-signoff-11
against the targets of release 1.3. The commits after 7ec3e07 change records
and no layout input.

Release 1.2 removes the regressions of release 1.1 at their causes. The
slice's DRAM request queue keeps its entries in place and reads the head
through a registered pointer, so the DRAM ready input, which started the
worst paths of the top and of flat timing in releases 1.0 and 1.1, reaches
six flops (`runs/port_queue.rst`, proved equal at the ports by
`make port-queue-proof`). The slice's abstract gives each pin's own wire as
part of the pin and obstructs other nets' metal as drawn, which removed
release 1.1's routing markers, and `make abstract-check` compares it with
the slice's GDS. The slice repairs setup to 40 ps on its global routes and
mends hold as extra uncertainty, the top to 40 ps, and the memory clock
feeds of both levels choose among LVT and RVT buffers as well, with a delay
cell where a memory stays early. The top's shift stage repairs the slews
of the slices' scan inputs before their hold. The top stays within 34,000
placed cells (31,831) and keeps release 1.1's wire values and hand-off SPEF.
The first table gives release 1.2 (make-signoff-7) against its targets, with
releases 1.1 and 1.0.

| Target | Limit | ule_slice 1.2 | ule_top 1.2 | Release 1.1 (slice / top) | Release 1.0 (slice / top) | Run |
|---|---|---|---|---|---|---|
| Setup at SS, 1.0 GHz, extracted | >= 0; release 1.0 less 3 ps | +56.2 ps | +45.7 ps | +25.5 / +3.3 ps | +37.1 / +24.7 ps | make-signoff-7 |
| Hold at FF, extracted (func) | >= 0; release 1.0 less 3 ps | +11.6 ps | +10.8 ps | +11.5 / +10.7 ps | +10.3 / +9.3 ps | make-signoff-7 |
| Hold in shift mode, worst corner | >= 0; release 1.0 less 3 ps | +11.6 ps | +9.8 ps | +11.5 / +8.8 ps | +10.3 / +8.4 ps | make-signoff-7 |
| Setup in shift mode (100 MHz) | >= 0 | met | met | met | met | make-signoff-7 |
| Port budgets and port-register skew | met, skew <= 50 ps | met, 7.1 ps | met, 11.7 ps | 8.5 / 9.5 ps | 7.0 / 9.9 ps | make-signoff-7 |
| Electrical (slew, capacitance, a buffer at every port) | met | met | met (make-signoff-6: 5 slice scan_in pins over the slew limit) | met / met | met / met | make-signoff-7 |
| Flat timing, setup at SS / hold at FF, func and shift | >= 0; release 1.0 less 3 ps | | +38.2 / +11.1 and +9.7 ps | +1.7 / +11.3 and +8.8 ps | +19.2 / +9.4 and +8.4 ps | make-signoff-7 (`make flat-timing`) |
| Clock skew at SS: own sinks / across the hierarchy | 30 / 60 ps (plan) | 14.0 ps | 21.7 / 26.0 ps | 16.4 / 31.9 / 32.3 ps | 20.7 / 24.7 / 28.3 ps | make-signoff-7 (`make clock-tree-slice clock-tree-top`) |
| Clock insertion at SS: own sinks / across | 230 / 400 ps (plan) | 197.8 to 211.9 ps | 342.8 to 364.5 / 342.8 to 368.8 ps | 218.4 / 391.2 / 391.5 ps at most | 216.7 / 357.9 / 361.6 ps at most | as above |
| Clock-path transition at SS | <= 60 ps | 53.9 ps | 55.7 ps | 50.2 / 52.4 ps | 48.6 / 50.9 ps | as above |
| Repeat store | 2 cycles | 2.000 | 2.000 | 2.000 / 2.000 | 2.000 / 2.000 | make-signoff-7, benches |
| First store | Throughput below | | | | | |
| Repeat-store latency, slice entry to last beat | <= 10 cycles | 8 | 8 | 8 / 8 | 8 / 8 | make-signoff-7, benches |
| Placed cells, taps and macros aside | top at most 34,000 (`make cell-count`) | 42,887 each | 31,831 | 43,013 / 33,899 | 42,701 / 41,141 | make-signoff-7 (`make cell-count`) |
| Repair buffers / hold cells / port buffers | | 3,817 / 3,212 / 826 | 4,806 / 1,575 / 3,766 | 4,239 / 3,510 / 144, top 5,008 / 2,688 / 3,770 | 3,322 / 3,400 / 144, top 11,850 / 3,489 / 3,769 | as above |
| SLVT share, routed | <= 32% | 3.8% | 10.6% | 4.2% / 5.6% | 5.8% / 3.4% | make-signoff-7 (`make slvt`) |
| Utilization | 53% | 51.9% routed | | 51.8% | 51.8% | make-signoff-7 |
| Outline, die | 22,148 to 22,149 um2; top at most 125,054 um2 | 148.608 x 149.04 um | 301.536 x 414.72 um | unchanged | unchanged | make-signoff-7 |
| Static IR drop, VDD / VSS | slice 1%, top 2%, 3% in all | 0.646% / 0.608% | 1.465% / 1.516% | sums 2.150% / 2.172% | sums 2.148% / 2.131% | make-signoff-7 (`make ir-split`) |
| Power at the workload (estimate, typical-only macros) | | 75.5 mW | 321.0 mW with the four slices | 75.4 / 320.8 mW | 75.7 / 321.7 mW | make-signoff-7 (`make power-groups`) |
| Flow's slack against sign-off's, 100 worst endpoints (setup SS, hold FF) | within 5 ps | setup -1.4 to +0.1 ps, hold -0.1 to 0.0 ps | setup -3.8 to -0.7 ps, hold 0.0 to +0.3 ps | within 1.7 ps | top setup up to 11.7 ps off | make-signoff-7 (`make rc-slacks`) |
| Hand-off SPEF against sign-off's extraction, median per-net capacitance | within 3% | 0.0% (estimates +14.1% placed, +10.6% global route) | 0.0% (estimates +6.2%, +12.4%) | 0.0% / 0.0% | +13.5% / +13.2% | make-signoff-7 (`make rc-correlation`) |
| Withdrawn `fakeram7_64x256` | absent | absent | absent | absent | absent | make-signoff-7, `make views`, CI |
| DRC, LVS, router and sign-off routing markers | clean | 0, pass, 0, 0 | 0, pass, 0, 0 | top: 8 sign-off routing markers | clean | make-signoff-7 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 98.7%, 97.4% | 100/100, 98.7/97.4% | 100/100, 98.7/97.4% | make-signoff-7 |
| Mutants caught, all and control | >= 85%, >= 70% | **80%**, 95% | 96.7%, 90% | 80%/95%, 96.7%/90% | 80%/95%, 96.7%/90% | make-signoff-7 |
| Gate simulation, synthesized and final netlists | pass | 22 of 22 | 24 of 24 | 22/22, 24/24 | 22/22, 24/24 | make-signoff-7 |
| Scan flush of every chain, routed netlists | pass | 8 chains | 40 chains, 57,410 flops | pass | pass | make-signoff-7 |
| Four-state reset, RTL and netlist | no unknown control output | pass | pass | pass | pass | make-signoff-7 |

| Target of release 1.3 | Bound | make-signoff-11 (7ec3e07) | Met | make-signoff-9 (0566893) |
|---|---|---|---|---|
| Memory clock pins, slice / top | duty x release 1.2's pin power + 10%: 7.11 / 0.59 mW | 6.466 / 0.537 mW | yes | 6.466 / 0.537 mW |
| Own workload power, slice / top | 80% of the planned saving: at most 44.1 / 15.4 mW | 36.26 / 14.18 mW (planned saving 99.7% / 106% reached) | yes | 36.05 / 14.51 mW |
| Whole design at the workload | against 321.0 mW | 159.1 mW (sign-off), 159.2 mW (groups) | | 158.6 mW |
| Setup at SS: slice / top / flat | release 1.2 less 10 ps: 46.2 / 35.7 / 28.2 ps | +55.8 / +35.5 / +28.0 ps | **no** (top and flat, 0.2 ps short) | +57.3 / +45.0 / +40.5 ps |
| Hold at FF, func and shift: slice / top / flat | release 1.2 less 3 ps: 8.6, 8.6 / 7.8, 6.8 / 8.1, 6.7 ps | +11.1, +11.1 / +10.8, **+5.0** / +10.7, +10.7 ps | **no** (top in shift, 1.8 ps short) | +11.7, +11.7 / +10.1, +9.2 / +8.9, +8.9 ps |
| Clock skew at SS: slice own / top own / across | 15 / 30 / 60 ps | 12.0 / 10.7 / 23.8 ps | yes | 20.1 / 18.6 / 25.9 ps |
| Insertion at SS: slice / across | 230 / 400 ps | 212.5 / 345.0 ps | yes | 220.1 / 370.4 ps |
| Clock-path slew | 60 ps | 54.6 / 54.9 ps | yes | 50.2 / 56.2 ps |
| Repeat store and its latency | 2.000, 8 cycles | the same | yes | the same |
| First store at 16 entries, top | 9 cycles | **9.753** (bench-rate-1, Throughput below) | **no** | not measured |
| SLVT, routed | 32% | 4.2% / 6.9% | yes | 4.2% / 9.6% |
| IR drop, slice / top / sum | 1% / 2% / 3% | VDD 0.576 / 0.704 / 1.280%, VSS 0.627 / 0.729 / 1.355% | yes | VDD 0.832 / 0.700 / 1.532%, VSS 0.502 / 0.724 / 1.227% |
| DRC, LVS, router and sign-off routing markers | clean | 0, pass, 0, 0 | yes | 0, pass, 0, 0 |
| Outlines | unchanged | unchanged | yes | unchanged |
| Top placed cells, taps and blocks aside | at most 34,000 | 32,845 | yes | **34,045** |
| Withdrawn macro | absent | absent | yes | absent |
| Mutants, slice | no fewer than release 1.2 (24 of 30, control 19 of 20) | 24 of 30, 19 of 20 | yes | 24 of 30, 19 of 20 |
| Port budgets and port-register skew, slice / top | met, skew <= 50 ps | met, 7.2 / 6.4 ps | yes | met, 11.8 / 11.5 ps |
| Electrical (slew, capacitance, a buffer at every port) | met | met / met | yes | met / met |
| Coverage, lines and branches, slice / top | >= 90% | 100, 100 / 98.7, 97.4% | yes | the same |
| Gate simulation, synthesized and final netlists | pass | 22 of 22 / 24 of 24 | yes | the same |
| Scan flush of every chain, routed netlists | pass | 8 chains / 40 chains, 57,410 flops | yes | the same |
| Four-state reset, RTL and netlist | no unknown control output | pass / pass | yes | pass / pass |
| Flow's slack against sign-off's, 100 worst endpoints (setup SS, hold FF, func) | within 5 ps | slice setup -0.7 to +0.4, hold 0.0 to +0.1 ps; top setup +0.8 to +1.0, hold 0.0 to +0.1 ps | yes | slice setup -5.5 to -0.1 ps (95 of 100 within 5 ps), the rest within 3.3 ps |
| Hand-off SPEF against sign-off's extraction, median per-net capacitance | within 3% | 0.0% / 0.0% | yes | 0.0% / 0.0% |
| Utilization, slice | 53% | 51.9% routed | | 51.8% |

Open items:

- The first-store rate misses its bound at every scoreboard size (Throughput
  above): 9.753 cycles at 16 entries, worst at 56 / 64, so
  `first_store_cycles_scaled` is 6.50 against 6.0 (`signoff/pending`).
- The slice's mutant check catches 24 of 30 drawn mutants (85% needed); 19
  of 20 in control logic. Five survivors are release 1.2's faults under new
  numbers, and the sixth inverts the test enable of a register file's
  write-clock gate. No input that the slice's interface allows at 16
  scoreboard entries makes one of them break a behaviour that the interface
  specification states, so no test was added (`signoff/pending` gives each,
  and the run record Slice mutant survivors the probe of their ports). The
  top's `levels` check stays open with it.
- Release 1.3 misses three of its bounds, each with positive slack at
  sign-off. The top's setup at SS (+35.5 ps) and flat setup (+28.0 ps) are
  0.2 ps under their bounds (35.7 and 28.2 ps), on one host input path
  (`host_req_data[347]`) that passes three hold cells into an ingress entry
  register. Two development attempts did not recover it: the shift stage's
  hold repair guarding paths under 120 ps of setup instead of 60 (+34.8 ps
  in the layout flow, the worst path moving to `dram3_req_ready`), and that
  with `dram_req_ready` left out of the slice's DRAM hold reserve (+25.3
  ps). The top's hold at FF in `shift` (+5.0 ps, at the head of scan chain
  38, `scan_in[38]`) is 1.8 ps under its bound of 6.8 ps. One development
  attempt, the shift stage's hold repairs taking the scan inputs as
  arriving 5 ps earlier, made it worse (-3.5 ps at `scan_in[39]` at
  sign-off, setup +21.2 ps), and is weak: its top's tree came out 50 ps
  later in the layout flow, which was not explained. Its port budget counts
  from the register that the sign-off helper takes at the mean clock arrival. Timed as the layout
  flow times it, with SS and FF loaded, a probe of the routed top takes a
  register whose early clock arrival at FF reads 2.1 ps later than that of
  sign-off's register, with one corner a run, on the two tools' own
  extractions, and reads the path +7.1 ps where sign-off reads +5.0 ps
  (`runs/release-1.3.rst`); the flow's own routed shift stage had reported
  +11.2 ps, a gap not examined. The flow does not correct for the reference register; the same may hold for the
  host input above, which was not examined.
- The register banks stay ungated (`doc/plan.rst`, Power): gates on the four
  largest idle banks deepened the slice's tree past its 230 ps insertion
  limit in two trial builds, for about 2.2 mW per slice. Those builds hung
  the memory gates on the tree after it was built. With the gates on the
  tree during the build the slice's insertion ends 212.5 ps at SS, not
  220.1 ps; the register gates were not tried again on it.
- The crossing check leaves the `shift` mode out and judges no scan path
  (`hierarchy:shift-crossings`, tried again with this release's sign-off
  command on make-signoff-6's, make-signoff-7's and make-signoff-9's tops,
  the same note).
- In release 1.2 the slice buffered every output that logic other than a
  flop or a buffer drives, 682 outputs; since commit 004eaf9 only the 337
  DRAM request outputs, driven by the queue's read mux, keep a buffer, and
  the 345 outputs driven by an inverter straight behind a flop do not
  (make-signoff-9, make-signoff-11). In release 1.2 the top's shift stage repaired slews
  before the guard of the functional paths and buffered four slice response
  inputs; since commit fe97b93 it holds every net but the scan nets while it
  repairs (make-signoff-9, make-signoff-11). Release 1.2 itself keeps both.
- The estimates of placement and global routing read the median net 6 to
  14% above sign-off's extraction (slice +14.1% placed, +10.6% global
  route; top +6.2%, +12.4%). The hand-off extraction equals sign-off's on
  every net.
- In release 1.2 the slice's delay cell ahead of an early memory's clock
  buffer and the sizing of a clock gate that the top lowers never ran in any
  build. Both branches are removed since commits 8c8a8ec and dd7d46e. The
  slice's memory gates stay on the clock net through the tree since commit
  7ec3e07, and the top's two memory gates take their clock through a feed
  buffer that runs in every build and logs its choice (make-signoff-11).
- The router's repairs do not buffer against switching neighbours at the
  top. Its padding of narrow hold ends is meant to be off at both levels'
  hold repairs that set the margin as uncertainty, but a probe of the top's
  shift-stage repair on make-signoff-9 found it still raising the DRAM
  read-data pins to at least 9.3 ps over the margin (`doc/plan.rst`, Hold
  margin). Crosstalk is not analysed by the sign-off command or by the
  project.
- Flat timing counts the port budgets from the register that the sign-off
  helper takes at the mean clock arrival, and on the flat design the
  router's timer (`make flat-timing`) and OpenSTA (`make worst-paths`) take
  different registers, 24 to 25 ps before and after the flat mean at SS and
  16 to 17 ps after and before it at FF (`make flat-reference`, run
  flat-ref-1): `dram0_req_strb[11]` reads +38.2 ps of setup in the one and
  +78.2 ps in the other. Each timer is pessimistic on one side of the ports,
  and the release's flat figures in `func` are the lower of the two on each
  side (`runs/release-1.2.rst`, Worst paths). `shift` was not timed flat in
  OpenSTA, and the helper's choice was not examined further.

## Throughput

The top testbench's workload measures the first-store rate in a phase of
2,000 first stores per slice, each to a new line, offered one a cycle to
channels 0 to 3 in turn from eight TIDs with random byte enables. Every DRAM
model is ready in every cycle and answers in order at a fixed read and
acknowledgement latency, counted in rising edges from the edge that takes the
request's last beat to the edge at which the slice samples the read's second
beat or the acknowledgement. The phase runs at four such timings. Each
slice's figure is its mean interval between log records at the DRAM port,
averaged over every window of 900 records, and `first_store_cycles` is the
worst slice at the worst timing. The slices issue some old-line reads on
successive edges, which no in-order port with two beats a read can answer at
one latency, so the model then answers the earlier read sooner (at 64 / 64
about 445 of a slice's 2,000 reads, at most 5 edges sooner). Host reads are
measured over 240 reads per slice at 64 / 64, averaged over every window of
200 reads.

| Figure | Bound | 16 entries | 24 entries | 32 entries |
|---|---|---|---|---|
| First store, read / acknowledgement latency 64 / 64 | | 9.089 | 6.647 | 6.202 |
| First store, 56 / 64 | | 9.753 | 6.764 | 6.000 |
| First store, 52 / 64 | | 9.333 | 6.937 | 6.000 |
| First store, 40 / 64 | | 9.059 | 6.892 | 6.222 |
| `first_store_cycles`, worst of the four | 6 x 24 / entries, never below 6 | **9.753** | **6.937** | **6.222** |
| `first_store_cycles_scaled` (goal) | 6.0 | **6.50** | **6.94** | **6.22** |
| Repeat store / repeat-store latency | 2 / 10 cycles | 2.000 / 8 | 2.000 / 8 | 2.000 / 8 |
| Host reads per slice, 64 / 64 | | 26.3 lines per 1,000 cycles (one every 38.0) | the same | the same |
| Run | | bench-rate-1 | workload-entries-1 | workload-entries-1 |

All figures are taken on release 1.3's RTL with the testbench of commit
26a968f, and 24 and 32 entries come from `make workload-entries`
(`runs/workload_rates.rst`). The goal is
missed at every size and is listed in `signoff/pending`. The slice
testbench's own workload takes its first-store figure from 960 first stores
at 64 / 64 alone and gives 8.938 cycles at 16 entries (bench-rate-2).

## Building

The project needs the installed `signoff` command (the sign-off checks), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator, KLayout and rumur, and four tools for synthesis, layout,
simulation and equivalence, which `tools/README.rst` names with their
versions and steps. `build/` may be a link to a cache folder. The top is laid
out on the slice's routed views when `TOP_SLICE_LIB` and `TOP_SLICE_LEF` name
them (`build/ule_slice/views/`), as `make signoff` does.

| Command | What it does |
|---|---|
| `make test` | CI: the benches, coverage and mutants of both levels through the sign-off command, the slice's flow through placement with its checks, equivalence of the placed slice, the early runs of both levels, and the floorplan and scan check |
| `make signoff` | every level to GDS, the sign-off command at both levels with their figures recorded in `runs/signoff.csv`, the hand-off views, and the project's own checks |
| `make synth-slice synth-top` | synthesis at the slow corner |
| `make place-slice backend-slice` | slice floorplan to GDS and timing views |
| `make place-top backend-top` | top floorplan to GDS |
| `make views` | the hand-off views of both levels in `build/views/` (`doc/integration.rst`) |
| `make pictures` | the small pictures of the routed slice and top, the top on the slice's routed views as `make signoff` lays it out (`make picture-top-routed` alone lays the top out on the placed slice's views) |
| `make model` | the two protocol models (outside CI) |
| `make workload-entries` | the top testbench's workload built with 24 and 32 scoreboard entries (`ULE_SB_ENTRIES`), printing its figures (outside CI) |
| `make scan-flush-slice scan-flush-top fourstate-slice fourstate-top` | scan flush and four-state reset checks |
| `make flat-timing clock-tree-slice clock-tree-top ir-split` | flat timing, clock skew, insertion and slew, IR split |
| `make flat-reference` | one flat output path at SS (setup) and FF (hold) in the router's timer and in OpenSTA, with the register that its budget counts from in each |
| `make cell-count` | placed cells of each level by kind; fails when the top places more than 34,000 |
| `make top-cells` | the top's repair, port and hold cells by cause, net class, layer and stage |
| `make power-groups` | the workload power of each level by group, on the sign-off run's inputs |
| `make power-duty power-duty-gated` | access duty of every memory clock pin and register bank from the workload, and each gated memory pin's toggle rate against its enable's duty |
| `make rc-correlation rc-slacks` | the flow's wire estimates and extraction against sign-off's, net by net, and its slacks against sign-off's on the 100 worst endpoints |
| `make picture-slice-routed` | the small picture of the routed slice |
| `make port-queue-proof` | proof that the slice's DRAM request queue behaves at its ports as the shift queue of release 1.1 did, in every cycle of legal input (needs SymbiYosys) |

The CI entry point is `.ci/run`, which calls `make test`.

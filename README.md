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
release 1.4 (make-signoff-14); `runs/ule_slice.png` shows the routed slice of
release 1.4 without its wires (`make pictures`, `make picture-slice-routed`). The specification is in `doc/`: `plan.rst` (units, pipeline,
memories, budgets, floorplan, cell count, clocking and test),
`interface.rst` (ports, registers, log format, recovery, resets),
`design_review.rst` (review findings and what covers each) and
`integration.rst` (hand-off notes for chip integration). Run records are in
`runs/`, with the table of runs and their commits in `runs/runs.csv`, the
closure work in `runs/closure.rst` and the release runs in
`runs/release-1.0.rst` to `runs/release-1.4.rst`.

## Status

**Not signed off.** Release 1.4 is commit 0a45199, built and judged by one
`make signoff` from a fresh clone with an empty build folder (run
make-signoff-14, `runs/release-1.4.rst`). The slice's whole run ends in
SIGNOFF OPEN, with every check passed but mutants (24 of 30, 85% needed),
and the top's in SIGNOFF OPEN, with every check passed but `levels`, which
stays open because the slice's run is OPEN and not PASS. Both open items are
listed in `signoff/pending`. All 24 steps of the run pass (22:42:12 to 02:59:08). Chip integration should
take release 1.4. Release 1.3 is commit 7ec3e07 (make-signoff-11,
`runs/release-1.3.rst`), release 1.2 commit 3764cf2 (make-signoff-7),
release 1.1 commit 1b42b02 (make-signoff-3) and release 1.0 commit 4390db4
(make-signoff-2), each with its record in `runs/`. The commits after 0a45199
change records and no layout input.

Release 1.4 repairs three faults of release 1.3's RTL. A slice now sets its
ring head to 0 when the ring's base or size changes, where it kept a head
that could lie past a smaller ring's end. The top's register file keeps an
APB read's data and error through a core reset, so that a read that meets
the reset ends either with pslverr 1 and zero data or as a normal read. The
slice's DRAM-port arbiter serves the shortest request first (a one-beat
old-line read before a two-beat data write before a three-beat record) and
frees a first store's entry when its data write is granted, which brings the
first-store rate within 6 x 24 / `SB_ENTRIES` cycles at every DRAM timing
that the workload runs (Throughput below). The top's tree stage now moves
each memory clock gate to its memory's clock pin before choosing its feed,
after the second release run stopped there (`runs/release-1.4.rst`).

The table gives release 1.4 (make-signoff-14) against its targets, with
release 1.3 (make-signoff-11). Slack, power, DRC, LVS, coverage and mutants
are sign-off's figures, the rest come from the project's own steps of the
same run (`runs/release-1.4.rst`).

| Target | Limit | ule_slice 1.4 | ule_top 1.4 | Release 1.3 (slice / top) |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, extracted | >= 0 | +50.0 ps | +41.9 ps | +55.8 / +35.5 ps |
| Hold at FF, extracted, func / shift | >= 0 | +12.1 / +12.1 ps | +10.6 / +9.1 ps | +11.1, +11.1 / +10.8, +5.0 ps |
| Flat timing: setup at SS / hold at FF, func and shift | >= 0 | | +35.4 / +10.7 and +9.1 ps | +28.0 / +10.7 and +10.7 ps |
| Clock skew at SS: own sinks / across | 30 / 60 ps | 14.4 ps | 17.7 / 28.8 ps | slice 12.0, top 10.7 / 23.8 ps |
| Clock insertion at SS: own sinks / across | 230 / 400 ps | 193.2 to 207.6 ps | 317.1 to 334.8 / 317.1 to 345.9 ps | 200.5 to 212.5 / 321.1 to 345.0 ps |
| Clock-path slew | 60 ps | 50.3 ps | 53.7 ps | 54.6 / 54.9 ps |
| Port-register skew | 50 ps | 6.7 ps | 8.9 ps | 7.2 / 6.4 ps |
| First store, `first_store_cycles_scaled` | 6.0 | 5.83 (8.750 cycles) | 5.83 (8.750 cycles) | 6.50 (9.753) under the long phases |
| Repeat store and its latency | 2 and 10 cycles | 2.000, 8 | 2.000, 8 | the same |
| Placed cells, taps and blocks aside | top at most 34,000 | 44,028 | 33,148 | 43,273 / 32,845 |
| SLVT, routed | 32% | 3.9% | 5.6% | 4.2% / 6.9% |
| Utilization, slice | 53% | 52.2% routed | | 51.9% |
| Static IR drop, slice / top / sum | 1% / 2% / 3% | VDD 0.634%, VSS 0.737% | VDD 0.698%, VSS 0.722% | sums VDD 1.332%, VSS 1.459% (1.3: 1.280%, 1.355%) |
| Power at the workload (estimate, typical-only macros) | | 35.94 mW | 160.9 mW with the four slices | 36.26 / 159.1 mW |
| DRC, LVS, router markers | clean | 0, pass, 0 | 0, pass, 0 | clean |
| Coverage, lines and branches | >= 90% | 100%, 100% | 98.7%, 97.3% | 100, 100 / 98.7, 97.4% |
| Mutants caught, all and control | >= 85%, >= 70% | **80%**, 95% | 96.7%, 90% | 80%, 95% / 96.7%, 90% |
| Gate simulation, synthesized and final netlists | pass | 22 of 22 | 24 of 24 | 22 of 22 / 24 of 24 |
| Scan flush of every chain, routed netlists | pass | 8 chains, 11,846 flops | 40 chains, 57,634 flops, longest 1,481 | 8 / 40 chains |
| Four-state reset, RTL and netlist | no unknown control output | pass | pass | pass |

Open items:

- The slice's mutant check catches 24 of 30 drawn mutants (85% needed); 19
  of 20 in control logic. The survivors are the six faults that release
  1.3's draw left, under new numbers. No input that the slice's interface
  allows at 16 scoreboard entries makes one of them break a behaviour that
  the interface specification states, so no test was added
  (`signoff/pending` gives each, and the run record Slice mutant survivors
  the probe of their ports). The top's `levels` check stays open with it.
- The crossing check leaves the `shift` mode out and judges no scan path
  (`hierarchy:shift-crossings`, tried again on the development top
  dev-arb-1, the same note).
- The first-store rate is measured at four fixed pairs of read and
  acknowledgement latencies, with read beats back to back. No rate figure is
  taken with random latencies or with idle cycles between read beats (design
  review, DRAM-port arbitration, findings 1 and 5). Where the slice issues
  two old-line reads on successive edges, the DRAM model answers the earlier
  one sooner than set (`runs/workload_rates.rst`). The ingress still holds
  requests in order; with the new arbitration all four slices run at the
  same rate, so that no cost of that coupling shows in the workload.
- The register banks stay ungated (`doc/plan.rst`, Power): gates on the four
  largest idle banks deepened the slice's tree past its 230 ps insertion
  limit in two trial builds of release 1.3's development, and were not tried
  again.
- The router's repairs do not buffer against switching neighbours at the
  top, and its padding of narrow hold ends stays on at the hold repairs that
  set the margin as uncertainty (`doc/plan.rst`, Hold margin). Crosstalk is
  not analysed by the sign-off command or by the project.
- Flat timing counts the port budgets from the register that the sign-off
  helper takes at the mean clock arrival, and the router's timer (`make
  flat-timing`) and OpenSTA (`make worst-paths`) take different registers on
  the flat design (`make flat-reference`, run flat-ref-1 on release 1.2).
  `shift` was not timed flat in OpenSTA.
- The estimates of placement and global routing read the median net 6 to
  14% above sign-off's extraction (release 1.2's figures); the hand-off
  extraction equals sign-off's on every net.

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
| First store, read / acknowledgement latency 64 / 64 | | 8.750 | 6.000 | 6.000 |
| First store, 56 / 64 | | 8.312 | 6.000 | 6.000 |
| First store, 52 / 64 | | 8.125 | 6.000 | 6.000 |
| First store, 40 / 64 | | 7.500 | 6.000 | 6.000 |
| `first_store_cycles`, worst of the four | 6 x 24 / entries, never below 6 | 8.750 | 6.000 | 6.000 |
| `first_store_cycles_scaled` (goal) | 6.0 | 5.83 | 6.00 | 6.00 |
| Repeat store / repeat-store latency | 2 / 10 cycles | 2.000 / 8 | 2.000 / 8 | 2.000 / 8 |
| Host reads per slice, 64 / 64 | | 26.3 lines per 1,000 cycles (one every 38.0) | the same | the same |
| Run | | make-signoff-14 (bench-rate-4 the same) | workload-entries-3 | workload-entries-3 |

The 16-entry figures are sign-off's bench run of make-signoff-14 (commit
0a45199), whose slice arbiter serves the shortest DRAM request first and
frees a first store's entry when its data write is granted; bench-rate-4 at
commit 0558b3d, before the scoreboard's dead lock was removed, gave the same.
The 24 and 32 entries come from `make workload-entries` on commit 8403460,
with release 1.4's RTL (workload-entries-3)
(`runs/workload_rates.rst`, which also gives release 1.3's RTL under the same
phases: 9.753, 6.937 and 6.222 cycles). The slice testbench's own workload
takes its first-store figure from 960 first stores at 64 / 64 alone and gives
8.75 cycles at 16 entries (bench-rate-4).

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

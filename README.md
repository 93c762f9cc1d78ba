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

The picture is drawn by `make picture-top-routed` from the routed top of the
release run. The specification is in `doc/`: `plan.rst` (units, pipeline,
memories, budgets, floorplan, cell count, clocking and test),
`interface.rst` (ports, registers, log format, recovery, resets),
`design_review.rst` (review findings and what covers each) and
`integration.rst` (hand-off notes for chip integration). Run records are in
`runs/`, with the table of runs and their commits in `runs/runs.csv`, the
closure work in `runs/closure.rst` and the release run in
`runs/release-1.0.rst`.

## Status

**Not signed off.** Release 1.0 is commit 4390db4, built and judged
by one `make signoff` from a fresh clone with an empty build folder (run
make-signoff-2, `runs/release-1.0.rst`, 2 h 15 min). The slice's whole run
ends in SIGNOFF OPEN with every check passed but mutants (24 of 30, 85%
needed), and the top's in SIGNOFF OPEN with every check passed but `levels`,
which follows from the slice. Every project check of `make signoff` passed
(17 of 17 steps). Every open item
stands in `signoff/pending`. The figures below come from that run unless the
run column says otherwise. The commits after 4390db4 add that run's records
and documents, and have `make slvt` and `make check-withdrawn` read the
routed netlists too; none of them changes an input of the layouts.

| Target | Limit | ule_slice | ule_top | Run |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, extracted | >= 0 | +37.1 ps | +24.7 ps | make-signoff-2 |
| Hold at FF, extracted (func) | >= 0 | +10.3 ps | +8.4 ps | make-signoff-2 |
| Hold in shift mode, worst corner | >= 0 | +10.3 ps | +8.4 ps | make-signoff-2 |
| Setup in shift mode (100 MHz) | >= 0 | met | met | make-signoff-2 |
| Port budgets (host 650 ps, DRAM 450 ps, APB 4 ns) and port-register skew | met, skew <= 50 ps | met, 7.0 ps | met, 9.9 ps | make-signoff-2 |
| Flat timing across the hierarchy, `func` and `shift` | >= 0 | | setup +19.2 ps at SS, hold +9.4 ps (func FF) and +8.4 ps (shift FF) | make-signoff-2 (`make flat-timing`) |
| Clock skew at SS: own sinks / across the hierarchy | 30 / 60 ps (plan) | 20.7 ps | 24.7 ps / 28.3 ps | make-signoff-2 (`make clock-tree-slice clock-tree-top`) |
| Clock insertion at SS: own sinks / across the hierarchy | 230 / 400 ps (plan) | 196.0 to 216.7 ps | 333.3 to 357.9 ps / 333.3 to 361.6 ps | as above |
| Clock-path transition at SS | <= 60 ps | 48.6 ps | 50.9 ps | as above |
| Repeat store | 2 cycles | 2.000 | 2.000 | make-signoff-2, benches |
| First store, scaled to 24 entries | <= 6 cycles | 9.000 x 16/24 = 6.00 | 8.937 x 16/24 = 5.96 | make-signoff-2, benches |
| Repeat-store latency, slice entry to last beat | <= 10 cycles | 8 | 8 | make-signoff-2, benches |
| `SB_ENTRIES` | 16 to 32 | 16 | | `runs/synth.rst` |
| Cells at synthesis | plan's estimate 27,000 / 18,000, corrected in `doc/plan.rst` | 35,271 | 21,517 | make-signoff-2 |
| Placed cells, taps and macros aside | about 126,000 in all | 42,701 each | 41,141 (about 212,000 in all) | make-signoff-2 (`make cell-count`, `doc/plan.rst`, Cell count) |
| Hold cells | | 3,400 | 3,489 | make-signoff-2 (`make cell-count`) |
| SLVT share, routed | <= 32% | 5.8% | 3.4% | `make slvt` on the layouts of make-signoff-2, after commit 4390db4 |
| Utilization | 53% | 51.8% routed | | make-signoff-2 |
| Channel between slices | <= 10 um | | 4.32 um | `runs/place_top.rst` |
| Outline, die | 22,148 to 22,149 um2; top at most 125,054 um2 | 148.608 x 149.04 um (22,148.5 um2) | 301.536 x 414.72 um (125,053 um2) | make-signoff-2, `runs/rtl_freeze.rst` |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | signals M2-M6 | M7 over the slices | make-signoff-2 |
| Static IR drop, VDD / VSS | slice 1%, top 2%, 3% in all | 0.679% / 0.611% | 1.469% / 1.520% (sums 2.148% / 2.131%) | make-signoff-2 (`make ir-split`) |
| Power at the workload (estimate, typical-only macros) | | 75.7 mW | 321.7 mW with the four slices | make-signoff-2 |
| Withdrawn `fakeram7_64x256` | absent | absent | absent | make-signoff-2, `make views`, CI |
| DRC, LVS, router markers | clean | 0, pass, 0 | 0, pass, 0 | make-signoff-2 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 98.7%, 97.4% | make-signoff-2, CI |
| Mutants caught, all and control | >= 85%, >= 70% | **80%**, 95% | 96.7%, 90% | make-signoff-2, CI |
| Gate simulation, synthesized and final netlists | pass | 22 of 22 | 24 of 24 | make-signoff-2 |
| Scan flush of every chain, routed netlists | pass | 8 chains | 40 chains | make-signoff-2 |
| Four-state reset, RTL and netlist | no unknown control output | pass | pass | make-signoff-2 |
| Host reads per slice at 64-cycle DRAM latency (a limit, not a target) | | | 27.4 lines per 1,000 cycles | make-signoff-2 (top bench, workload run) |

Open items:

- The slice's mutant check catches 24 of 30 drawn mutants (85% needed); 19
  of 20 in control logic. No input that the slice's interface allows at 16
  scoreboard entries kills the six survivors: three need hold-buffer slots
  above 25, which are never busy (at most 26 of 32), one needs a third
  outstanding read, which two egress credits rule out, one changes only bytes
  whose strobe is 0, and one keeps the filter's memory enabled while idle. The
  bench also runs at 32 entries, where its end-of-run resource check catches
  the slot faults, but the sign-off command builds its mutants from the
  design's own defines and cannot count such a bench. The pending row gives
  each survivor. The three attempts are in `runs/closure.rst` (Mutants of
  the slice). The top's `levels` check stays open with it.
- The crossing check leaves the `shift` mode out and judges no scan path, so
  in `shift` nothing checks a chain that would carry data between `clk` and
  `pclk` flops, or the reset bypass that `test_mode` opens. The chains are
  built per clock, the scan flush shifts every chain through the routed
  netlists, and the bypass is an instantiated cell pair that a shift-mode
  crossing entry names. The pending row `hierarchy:shift-crossings` says so.
- The slice's Liberty views are written in `func`, so the slices' scan pins
  have no arcs in the top's own timing of `shift`; flat timing covers them.
- About 1,000 input registers of each slice keep about three hold cells each,
  from the slice's own hold budget of 0 ps at its inputs, and the top keeps
  11,850 repair buffers, most on the spine's long wires. Neither was
  reduced further.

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
| `make picture-top-routed` | the small picture of the routed top |
| `make model` | the two protocol models (outside CI) |
| `make scan-flush-slice scan-flush-top fourstate-slice fourstate-top` | scan flush and four-state reset checks |
| `make flat-timing clock-tree-slice clock-tree-top ir-split` | flat timing, clock skew, insertion and slew, IR split |
| `make cell-count` | placed cells of each level by kind |

The CI entry point is `.ci/run`, which calls `make test`.

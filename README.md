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

![ule_top, routed (run 11): four slices in a 2x2 array, the south pair mirrored, the spine between the rows and a band of rows at each DRAM edge](runs/ule_top.png)

The picture is drawn by `make picture-top-routed` from the routed top of
run 11. The specification is in `doc/`: `plan.rst` (units, pipeline,
memories, budgets, floorplan, clocking and test), `interface.rst` (ports,
registers, log format, recovery, resets), `design_review.rst` (review
findings and what covers each) and `integration.rst` (hand-off notes). Run
records are in `runs/`, with the table of runs and their commits in
`runs/runs.csv` and the recorded sign-off figures in `runs/signoff.csv`.

## Status

**Not signed off.** Both levels end in SIGNOFF OPEN in their whole runs of
`make signoff` at commit 557c51f: the slice's fifth (signoff-slice-5) with
only its mutant check open, and the top's second (signoff-top-2) with only
`levels` open, since the slice's run is not PASS. Every open item stands in
`signoff/pending`. The RTL is frozen at commit d2c0c02, and
`runs/rtl_freeze.rst` gives both outlines. Each figure below names the run
that made it, and `runs/runs.csv` gives that run's commit.

| Target | Limit | ule_slice | ule_top | Run |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, extracted | >= 0 | +32.6 ps | +15.5 ps | signoff-slice-5, signoff-top-2 |
| Hold at FF, extracted (func) | >= 0 | +12.1 ps | +15.7 ps | as above |
| Hold in shift mode, worst corner | >= 0 | +12.1 ps | +15.7 ps | as above |
| Setup in shift mode (100 MHz) | >= 0 | met | met | as above |
| Port budgets (host 650 ps, DRAM 450 ps, APB 4 ns) | met | met | met at the top; flat timing misses (below) | as above |
| Flat timing across the hierarchy, SS and FF | >= 0 | | setup -30.0 ps at SS, hold -2.3 ps at FF, all on port paths | make-signoff-1 |
| Repeat store | 2 cycles | 2.000 | 2.000 | benches, workload run |
| First store, scaled to 24 entries | <= 6 cycles | 9.000 x 16/24 = 6.00 | 8.937 x 16/24 = 5.96 | benches, workload run |
| Repeat-store latency, slice entry to last beat | <= 10 cycles | 8 | not seen at the top | slice bench |
| `SB_ENTRIES` | 16 to 32 | 16 | | `runs/synth.rst` |
| Cells at synthesis | plan 27,000 / 18,000 | 36,189 | 21,547 | signoff-slice-5, signoff-top-2 |
| Placed cells, fill and taps aside | about 126,000 in all | 49,271 each | 49,379 with the six blocks | as above |
| SLVT share | <= 32% | 3.6% placed | 0.2% placed | make-signoff-1 (`make slvt`) |
| Utilization | 53% | 54.4% routed | | signoff-slice-5 |
| Channel between slices | <= 10 um | | 4.32 um | `runs/place_top.rst` |
| Outline, die | | 148.608 x 149.04 um | 301.536 x 414.72 um | `runs/rtl_freeze.rst` |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | signals M2-M6 | M7 over the slices | whole runs |
| Static IR drop, VDD / VSS | slice 1%, top 2%, 3% in all | 0.82% / 0.78% | 1.48% / 1.53% (sums 2.30% / 2.32%) | signoff-slice-5, signoff-top-2, make-signoff-1 (`make ir-split`) |
| Power at the workload (estimate, typical-only macros) | | 76.3 mW | 324.8 mW with the four slices | signoff-slice-5, signoff-top-2 |
| Clock skew, own registers / across the hierarchy at SS | | 25.0 ps | 75.4 ps / 100.8 ps | make-signoff-1 (`make clock-tree-slice clock-tree-top`) |
| Withdrawn `fakeram7_64x256` | absent | absent | absent | make-signoff-1, CI |
| DRC, LVS, router markers | clean | 0, pass, 0 | 0, pass, 0 | whole runs |
| Coverage, lines and branches | >= 90% | 100%, 100% | 98.7%, 97.3% | whole runs, CI |
| Mutants caught, all and control | >= 85%, >= 70% | 76.7%, 95% | 93.3%, 90% | whole runs, CI |
| Gate simulation, synthesized and final netlists | pass | 22 of 22 | 22 of 22 | whole runs |
| Scan flush of every chain, routed netlists | pass | 8 chains | 40 chains | make-signoff-1 |
| Four-state reset, RTL and netlist | no unknown control output | pass | pass after a script fix | make-signoff-1, `runs/checks.rst` |

Both whole runs passed every other check: lock, design, bench, coverage,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals, with mutants at the top.
They wrote their figures to `runs/signoff.csv`, so the record check compares
later runs with them.

Open items:

- The slice's mutant check catches 23 of 30 (85% needed). No input that the
  slice's interface allows kills the seven survivors: four need hold-buffer
  slots that can never be busy (at most 26 of 32), two need a third
  outstanding read that two egress credits rule out, one changes only bytes
  whose strobe is 0, and one keeps a memory enabled while idle. The pending
  row gives each. The top's `levels` check stays open with it.
- Flat timing across the hierarchy (`make flat-timing`) fails on port paths:
  setup at SS by up to 30.0 ps on host and `dram*_req_ready` inputs, hold at
  FF by up to 2.3 ps on ten `host_rsp_data` outputs. The port budgets count
  from the mean clock arrival of the registers, and the top's tree leaves the
  slices' registers 42 to 55 ps (SS) after the top's, which moves the flat
  mean later than the top's own. The slices' own insertion of about 290 ps
  at SS keeps them late even with their clock pins near the root, so the
  cure is a longer tree at the top or a shorter one in the slice.
  `runs/checks_timing.rst` has the analysis.
- The four-state check of the top's RTL failed inside `make signoff` for a
  missing cell model; it passed after the fix of commit fafb407, run by hand
  on the same build.
- Placed cells are about 246,000 in all (four slices and the top), against
  about 126,000 planned, and the top holds about 12,000 hold cells.

Not run: the crossing check in `shift` (the sign-off command searches the
functional mode only), and `make signoff` again after commit fafb407.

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
| `make signoff` | every level to GDS, the sign-off command at both levels with their figures recorded in `runs/signoff.csv`, and the project's own checks |
| `make synth-slice synth-top` | synthesis at the slow corner |
| `make place-slice backend-slice` | slice floorplan to GDS and views |
| `make place-top backend-top` | top floorplan to GDS |
| `make picture-top-routed` | the small picture of the routed top |
| `make model` | the two protocol models (outside CI) |
| `make scan-flush-slice scan-flush-top fourstate-slice fourstate-top` | scan flush and four-state reset checks |
| `make flat-timing clock-tree-slice clock-tree-top ir-split` | flat timing, skew and insertion, IR split |

The CI entry point is `.ci/run`, which calls `make test`.

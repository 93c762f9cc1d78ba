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

![ule_top, routed: four slices in a 2x2 array, the south pair mirrored, with the spine between the rows](runs/ule_top.png)

The specification is in `doc/`: `plan.rst` (units, pipeline, memories,
budgets, floorplan, clocking and test), `interface.rst` (ports, registers,
log format, recovery, resets), `design_review.rst` (review findings and what
covers each) and `integration.rst` (hand-off notes). Run records are in
`runs/`, with the table of runs and their commits in `runs/runs.csv`.

## Status

**Not signed off.** The sign-off command gives SIGNOFF OPEN for the slice
(only its mutant and record checks are open) and SIGNOFF FAIL for the top,
and every open item stands in `signoff/pending` with its figure. The RTL is
not frozen. Each figure below names the run that made it, and
`runs/runs.csv` gives that run's commit.

| Target | Limit | ule_slice | ule_top | Run |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, extracted | >= 0 | +32.6 ps | +5.0 ps | signoff-slice-4, signoff-top-1 |
| Hold at FF, extracted (func) | >= 0 | +12.1 ps | -6.5 ps (385 DRAM inputs) | as above |
| Hold in shift mode | >= 0 | met | -66 ps (7 scan inputs) | as above |
| Setup in shift mode (100 MHz) | >= 0 | met | met | as above |
| Port budgets (host 650 ps, DRAM 450 ps, APB 4 ns) | met | met | setup met; DRAM inputs miss hold at FF (above) | as above |
| Repeat store | 2 cycles | 2.000 | 2.000 | benches, workload run |
| First store, scaled to 24 entries | <= 6 cycles | 9.000 x 16/24 = 6.00 | 8.937 x 16/24 = 5.96 | benches, workload run |
| Repeat-store latency, slice entry to last beat | <= 10 cycles | 8 | not seen at the top | slice bench |
| `SB_ENTRIES` | 16 to 32 | 16 | | `runs/synth.rst` |
| Cells at synthesis | plan 27,000 / 18,000 | 36,189 | 21,899 | signoff-slice-4, signoff-top-1 |
| SLVT share | <= 32% | 3.6% placed | 5.1% synthesized | `make slvt` in CI |
| Utilization | 53% | 54.4% routed | | signoff-slice-4 |
| Channel between slices | <= 10 um | | 4.32 um | `runs/place_top.rst` |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | signals M2-M6 | M7 over the slices | whole runs |
| Static IR drop, VDD | slice 1%, top 2%, 3% in all | 0.82% | 0.82% (sum 1.64%) | signoff-slice-4, signoff-top-1, `make ir-split` on power-slice-3 |
| Power at the workload (estimate, typical-only macros) | | 76.3 mW | 18.6 mW | signoff-slice-4, signoff-top-1 |
| Withdrawn `fakeram7_64x256` | absent | absent | absent | `make check-withdrawn` in CI |
| DRC, LVS, router markers | clean | 0, pass, 0 | 0, pass, 0 | whole runs |
| Coverage, lines and branches | >= 90% | 100%, 100% | 98.7%, 97.1% | whole and coverage runs |
| Mutants caught, all and control | >= 85%, >= 70% | 76.7%, 95% | 93.3%, 90% | CI mutant runs |
| Gate simulation, synthesized and final netlists | pass | 22 of 22 | synth failed from all ones | signoff-slice-4, signoff-top-1 |

The slice's fourth whole run (signoff-slice-4) passes every check but
mutants and record: lock, design, bench, coverage, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and goals. The top's whole run (signoff-top-1) passes lock,
design, bench, coverage, size, equiv, rtl, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained,
exceptions and goals. A later run of structure and crossings alone on the
same layout passes structure, with the APB address's byte bits listed as
unread. The top was routed on an earlier routing of
the slice, so its figures rest on that slice and it must be laid out again
on the slice's latest views.

Open items, each in `signoff/pending`:

- The slice's mutant check catches 23 of 30. The seven survivors need states
  that the top's two egress credits never allow, or change only bytes whose
  strobe is 0.
- Top hold: 385 DRAM inputs into `u_slice2` miss by up to 6.5 ps at FF, and
  seven scan inputs miss by up to 66 ps in shift mode, which the flow does
  not yet repair.
- Top port buffers: 2,574 ports, most of them DRAM pins on the die edge in
  line with the slices' pins, have no buffer and no row to take one.
- Top reset crossing: the raw `rst_n` reaches clock-gate enables through the
  synchronizer's `test_mode` bypass, which synthesis merges into the reset
  tree's gates.
- The top's gate simulation from an all-ones start hit a slice assertion
  before reset; the assertions now wait for a reset, not yet rerun at the top.
- `runs/signoff.csv` has no recorded figures, so the record check cannot pass.

Not run on the latest layouts: flat timing and clock skew across the
hierarchy (`runs/checks_timing.rst` has the runs on an earlier top), the
scan flush of the routed top, and `make signoff` end to end.

## Building

The project needs the installed `signoff` command (the sign-off checks), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys,
Verilator, KLayout and rumur, and four tools for synthesis, layout,
simulation and equivalence, which `tools/README.rst` names with their
versions and steps. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | CI: the benches and mutants of both levels through the sign-off command, the slice's flow through placement with its checks, equivalence of the placed slice, the early runs of both levels, and the floorplan and scan check |
| `make signoff` | every level to GDS, the sign-off command at both levels and the project's own checks |
| `make synth-slice synth-top` | synthesis at the slow corner |
| `make place-slice backend-slice` | slice floorplan to GDS and views |
| `make place-top backend-top` | top floorplan to GDS |
| `make model` | the two protocol models (outside CI) |
| `make scan-flush-slice scan-flush-top fourstate-slice fourstate-top` | scan flush and four-state reset checks |
| `make flat-timing clock-tree-slice clock-tree-top ir-split` | flat timing, skew and insertion, IR split |

The CI entry point is `.ci/run`, which calls `make test`.

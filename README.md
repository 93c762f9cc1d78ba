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

The picture is drawn by `make picture-top-routed` from the routed top of
release 1.1; `runs/ule_slice.png` shows the routed slice without its wires
(`make picture-slice-routed`). The specification is in `doc/`: `plan.rst` (units, pipeline,
memories, budgets, floorplan, cell count, clocking and test),
`interface.rst` (ports, registers, log format, recovery, resets),
`design_review.rst` (review findings and what covers each) and
`integration.rst` (hand-off notes for chip integration). Run records are in
`runs/`, with the table of runs and their commits in `runs/runs.csv`, the
closure work in `runs/closure.rst` and the release run in
`runs/release-1.0.rst`.

## Status

**Not signed off.** Release 1.1 is commit 1b42b02, built and judged by one
`make signoff` from a fresh clone with an empty build folder (run
make-signoff-3, `runs/release-1.1.rst`). Release 1.0 is commit 4390db4
(make-signoff-2, `runs/release-1.0.rst`). The slice's whole run ends in SIGNOFF OPEN, with every check passed but
mutants (24 of 30, 85% needed). The top's ends in **SIGNOFF FAIL** on the
routing check: 8 M5 spacing markers, two at each slice's DRAM edge, between
the top's wires and the slice, where the slice's new abstract opens its
obstruction around the pins (see Open items); its `levels` check stays open
with the slice. Release 1.1 is therefore worse than release 1.0 at the top,
whose run ended OPEN. Of the project's own checks, `clock-tree-top` fails
(the top's own clock skew), and every other step of `make signoff` passes. The figures below
come from make-signoff-3 unless the run column says otherwise, and the
release 1.0 column from make-signoff-2. The commits after 1b42b02 add that
run's records and documents and change no input of the layouts.

Release 1.1 recovers the top's area and corrects the flow's parasitics. The
top places 33,899 cells, taps and blocks aside, where release 1.0 placed
41,141 (`runs/top_cells.rst`). The SPEF that each level hands off is
extracted by OpenROAD with the sign-off command's settings and equals its
extraction on every net, and the layout stages estimate wires with values
fitted to that extraction (`runs/rc_correlation.rst`). The slice's views
carry its outline, open their obstruction around the pins and time the scan
pins in both modes (`doc/integration.rst`). Power is split by group at both
levels (`runs/power.rst`); the top's own power did not fall (19.21 mW
against 19.18 mW), because its logic, hold cells and clock tree draw more
than its fewer repair buffers save.

| Target | Limit | ule_slice 1.1 | ule_top 1.1 | Release 1.0 (slice / top) | Run |
|---|---|---|---|---|---|
| Setup at SS, 1.0 GHz, extracted | >= 0 | +25.5 ps | +3.3 ps | +37.1 / +24.7 ps | make-signoff-3 |
| Hold at FF, extracted (func) | >= 0 | +11.5 ps | +10.7 ps | +10.3 / +9.3 ps | make-signoff-3 |
| Hold in shift mode, worst corner | >= 0 | +11.5 ps | +8.8 ps | +10.3 / +8.4 ps | make-signoff-3 |
| Setup in shift mode (100 MHz) | >= 0 | met | met | met | make-signoff-3 |
| Port budgets and port-register skew | met, skew <= 50 ps | met, 8.5 ps | met, 9.5 ps | 7.0 / 9.9 ps | make-signoff-3 |
| Flat timing, `func` and `shift` | >= 0 | | setup +1.7 ps at SS, hold +11.3 ps (func FF) and +8.8 ps (shift FF) | setup +19.2 ps, hold +9.4 / +8.4 ps | make-signoff-3 (`make flat-timing`) |
| Clock skew at SS: own sinks / across the hierarchy | 30 / 60 ps (plan) | 16.4 ps | **31.9 ps** / 32.3 ps | 20.7 / 24.7 / 28.3 ps | make-signoff-3 (`make clock-tree-slice clock-tree-top`) |
| Clock insertion at SS: own sinks / across | 230 / 400 ps (plan) | 202.0 to 218.4 ps | 359.2 to 391.2 ps / 359.2 to 391.5 ps | 216.7 / 357.9 / 361.6 ps at most | as above |
| Clock-path transition at SS | <= 60 ps | 50.2 ps | 52.4 ps | 48.6 / 50.9 ps | as above |
| Repeat store | 2 cycles | 2.000 | 2.000 | 2.000 / 2.000 | make-signoff-3, benches |
| First store, scaled to 24 entries | <= 6 cycles | 9.000 x 16/24 = 6.00 | 8.937 x 16/24 = 5.96 | 6.00 / 5.96 | make-signoff-3, benches |
| Repeat-store latency, slice entry to last beat | <= 10 cycles | 8 | 8 | 8 / 8 | make-signoff-3, benches |
| Placed cells, taps and macros aside | top at most 34,000 (`make cell-count`) | 43,013 each | 33,899 (about 206,000 in all) | 42,701 / 41,141 | make-signoff-3 (`make cell-count`, `runs/top_cells.rst`) |
| Repair buffers / hold cells / port buffers | | 4,239 / 3,510 / 144 | 5,008 / 2,688 / 3,770 | slice 3,322 / 3,400 / 144, top 11,850 / 3,489 / 3,769 | as above |
| SLVT share, routed | <= 32% | 4.2% | 5.6% | 5.8% / 3.4% | make-signoff-3 (`make slvt`) |
| Utilization | 53% | 51.8% routed | | 51.8% | make-signoff-3 |
| Outline, die | 22,148 to 22,149 um2; top at most 125,054 um2 | 148.608 x 149.04 um | 301.536 x 414.72 um | unchanged | make-signoff-3 |
| Static IR drop, VDD / VSS | slice 1%, top 2%, 3% in all | 0.686% / 0.656% | 1.464% / 1.515% | sums 2.148% / 2.131% | make-signoff-3 (`make ir-split`) |
| Power at the workload (estimate, typical-only macros) | | 75.4 mW | 320.8 mW with the four slices | 75.7 / 321.7 mW | make-signoff-3 (`make power-groups`, `runs/power.rst`) |
| Hand-off SPEF against sign-off's extraction, median per-net capacitance | within 3% | 0.0% (estimates +13.2% placed, +9.7% global route) | 0.0% (estimates +9.1%, +14.1%) | +13.5% / +13.2% | make-signoff-3 (`make rc-correlation`, `runs/rc_correlation.rst`) |
| Flow's slack against sign-off's, 100 worst endpoints (setup SS, hold FF) | within 5 ps | setup -1.0 to +0.8 ps, hold 0.0 ps | setup -1.7 to -0.6 ps, hold -0.2 to 0.0 ps | top setup up to 11.7 ps off | make-signoff-3 (`make rc-slacks`) |
| Withdrawn `fakeram7_64x256` | absent | absent | absent | absent | make-signoff-3, `make views`, CI |
| DRC, LVS, router markers | clean | 0, pass, 0 | 0, pass, **8 sign-off routing markers** | clean | make-signoff-3 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 98.7%, 97.4% | 100/100, 98.7/97.4% | make-signoff-3 |
| Mutants caught, all and control | >= 85%, >= 70% | **80%**, 95% | 96.7%, 90% | 80%/95%, 96.7%/90% | make-signoff-3 |
| Gate simulation, synthesized and final netlists | pass | 22 of 22 | 24 of 24 | 22/22, 24/24 | make-signoff-3 |
| Scan flush of every chain, routed netlists | pass | 8 chains | 40 chains, 57,406 flops | pass | make-signoff-3 |
| Four-state reset, RTL and netlist | no unknown control output | pass | pass | pass | make-signoff-3 |

Open items:

- The top's sign-off routing check finds 8 M5 spacing markers, two at the
  DRAM edge of each slice (for example between `u_slice0` and `net44991` at
  80.976, 410.344 um), and fails the top's run. The slice's abstract now opens
  its M5 obstruction around each signal pin and leaves the pins' own wires
  open, because an abstract that kept those wires obstructed had 16,010
  end-of-line markers at sign-off; the top's router, which reported no
  violation, then placed wires within spacing of slice metal that the
  abstract no longer shows. Release 1.0's abstract, obstructed over the whole
  block, had none. The fix, an obstruction that follows the slice's own metal
  beside the pins, was not made in this release. Row `ule_top:routing`
  is not in `signoff/pending`, so the top's run is FAIL, not OPEN.
- The slice's mutant check catches 24 of 30 drawn mutants (85% needed); 19
  of 20 in control logic. No input that the slice's interface allows at 16
  scoreboard entries kills the six survivors (`signoff/pending` gives each).
  The top's `levels` check stays open with it. The benches are locked, so no
  test was added in this release.
- Setup slack fell against release 1.0 by more than the 3 ps that this
  release allows: the slice from +37.1 to +25.5 ps, the top from +24.7 to
  +3.3 ps, and flat timing at SS from +19.2 to +1.7 ps. The top's
  worst paths are the DRAM ready inputs into the slices, whose setup depends
  on where the slices' registers fall against the top's mean clock arrival,
  and the slice lost its margin with its rebuilt tree. Three attempts: setup
  repaired to 25 ps on the top's routes (+31.6 ps on the earlier slice, run
  top-15), the slice's tree bound (15 to 19 ps give +24.9 ps with 16.4 ps of
  skew, 20 ps gives +37.2 ps with 30.4 ps of skew, over the plan's 30 ps),
  and the slices' clock feeds aimed at the top's mean (from -2.5 to
  +3.3 ps, run top-16). Every slack is positive. The row
  `release:setup-margin` in `signoff/pending` holds the figures.
- The top's own clock sinks span 31.9 ps at SS, over the plan's 30 ps, so
  `make clock-tree-top` fails in make-signoff-3. The earliest sink is the
  transaction table's memory clock pin (359.2 ps, 17.5 ps before the
  registers' mean of 376.7 ps), whose feed is chosen after the tree within
  the 50 ps slew aim. A tree bound of 20 ps in place of 25 ps gave a layout
  byte for byte the same. The sign-off command's own clock checks pass. The
  row `hierarchy:clock-skew-top` in `signoff/pending` holds the figures.
- The top's own workload power did not fall (19.213 mW against 19.180 mW,
  `runs/power.rst`): its repair buffers draw 0.52 mW less, its logic, hold
  cells and clock tree 0.53 mW more.
- The crossing check leaves the `shift` mode out and judges no scan path
  (`hierarchy:shift-crossings`, tried again with this release's sign-off
  command, the same note).
- The estimates of placement and global routing read the median net 10 to
  13% above sign-off's extraction, though their sums are within 5%. A price
  per um cannot follow the fixed part of a short net (pin access and vias).
  The hand-off extraction equals sign-off's on every net.
- The router's repairs no longer buffer against switching neighbours at the
  top, and its padding of narrow hold ends is off there; crosstalk is not
  analysed by the sign-off command or by the project.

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
| `make cell-count` | placed cells of each level by kind; fails when the top places more than 34,000 |
| `make top-cells` | the top's repair, port and hold cells by cause, net class, layer and stage |
| `make power-groups` | the workload power of each level by group, on the sign-off run's inputs |
| `make rc-correlation rc-slacks` | the flow's wire estimates and extraction against sign-off's, net by net, and its slacks against sign-off's on the 100 worst endpoints |
| `make picture-slice-routed` | the small picture of the routed slice |
| `make port-queue-proof` | proof that the slice's DRAM request queue behaves at its ports as the shift queue of release 1.1 did, in every cycle of legal input (needs SymbiYosys) |

The CI entry point is `.ci/run`, which calls `make test`.

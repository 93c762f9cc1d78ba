run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-1,2026-12-25,uncommitted,ule_slice,synthesis,-0.135,-32.69,,,,9104,36120,"SS, ideal clocks, SB_ENTRIES 16; estimate of layout misses by 20 ps; record First synthesis"
synth-1,2026-12-25,uncommitted,ule_top,synthesis,-0.111,-3.87,,,,47382,20161,"SS, ideal clocks, slices by their first timing view; estimate of layout misses by 20 ps; record First synthesis"
place-slice-2,2026-12-25,7feda64,ule_slice,placement,0.0448,0,,,,,,"SS, ideal clocks, after the ring-order change; utilization 52.8%; runs/place_slice.rst"
route-slice-2,2026-12-25,7feda64,ule_slice,detailed route,0.029,0,0.0101,,0,,,"the flow's own extraction, SS setup and FF hold; runs/route_slice.rst"
signoff-slice-2,2026-12-25,e24dd39,ule_slice,sign-off,0.0404,0,0.0089,,0,7965,36189,"whole run: timing, layout, drc, lvs pass; gatesim (tool), mutants 23/30, power and ir open"
place-top-2,2026-12-25,9ffb610,ule_top,placement,0.0775,0,,,,,,"SS, ideal clocks, on the routed slice views; runs/place_top.rst"
route-top-9,2026-12-25,9ffb610,ule_top,detailed route,0.0055,0,-0.0028,72,1,,,"the flow's own extraction; one M6 spacing marker in the grid at u_slice3; runs/route_top.rst"
signoff-top-1,2026-12-25,9ffb610,ule_top,sign-off,0.0050,0,-0.0664,,0,6541,21899,"whole run; layout from the back-end scripts later committed in b57f6f2, bench of f21e30d with later mutant checks: setup met everywhere, IR 0.82%, power 18.6 mW, drc and lvs pass; FF hold -6.5 ps at DRAM inputs, shift hold -66 ps, port buffers, reset crossing open"
signoff-slice-3,2026-12-25,376e44f,ule_slice,sign-off,0.0236,0,0.0109,,0,,36173,"whole run on layout 3, built by the back-end scripts later committed in 32284c2 (RTL and layout otherwise as 376e44f): electrical fails on 7 scan_en tree pins (0.350 ns slew); gatesim ran an intermediate bench; mutants 23/30"
power-slice-3,2026-12-25,592954f,ule_slice,sign-off,,,,,,,,"gatesim, power, ir on layout 3 (see signoff-slice-3) with the bench of 592954f: gatesim 22/22, power 76.2 mW (macros 63.0), IR 0.82%; ir split with signoff-top-1 1.64% VDD, 1.58% VSS"
signoff-slice-4,2026-12-25,32284c2,ule_slice,sign-off,0.0326,0,0.0121,,0,,36173,"whole run on layout 4: SIGNOFF OPEN, 27 checks pass; open only mutants 23/30 and record; IR 0.82%, 76.3 mW"
place-top-6,2026-12-25,94ecae6,ule_top,placement,0.0714,0,,,,,31122,"SS, ideal clocks, routed slice views of layout 4; bands of rows at the DRAM edges and 3,769 port buffers; runs/place_top.rst"
route-top-10,2026-12-25,94ecae6,ule_top,detailed route,0.0158,0,0.0129,90,0,,49660,"the flow's own extraction; shift-mode hold stage (119 cells), scan_en freed for repair; runs/route_top.rst"
check-top-10,2026-12-25,94ecae6,ule_top,sign-off,0.0204,0,0.0069,,,,,"--only slack,electrical on route-top-10: both pass in func and shift at SS, TT and FF; worst hold +6.9 ps (shift, FF), func FF hold +12.9 ps"
gatesim-top-10,2026-12-25,94ecae6,ule_top,sign-off,,,,,,,,"--only gatesim on route-top-10: passes from every start on the synthesized and routed netlists; workload figure 8.937 cycles on the routed netlist"
route-top-11,2026-12-25,557c51f,ule_top,detailed route,0.0164,0,0.0158,74,0,,49385,"the flow's own extraction; top grid with M7 every 5.4 um and M8, M9 every 10.8 um; runs/route_top.rst"
signoff-slice-5,2026-12-25,557c51f,ule_slice,sign-off,0.0326,0,0.0121,,0,7985,36189,"whole run in make signoff on layout 4 with the bench of 61d7420: SIGNOFF OPEN, 27 checks pass; open only mutants 23/30; IR 0.82%, 76.3 mW; figures recorded in runs/signoff.csv"
signoff-top-2,2026-12-25,557c51f,ule_top,sign-off,0.0155,0,0.0157,,0,6946,21547,"whole run in make signoff on route-top-11: SIGNOFF OPEN, 28 checks pass; open only levels (the slice's run is OPEN); IR 1.48% VDD, 1.53% VSS with the slices' power; 324.8 mW with the slices; figures recorded in runs/signoff.csv"
make-signoff-1,2026-12-25,557c51f,both,project checks,-0.0300,-1.3317,-0.0023,,,,,"make signoff after the whole runs: scan flush, four-state of the slice, skew and insertion, IR split, withdrawn macro, SLVT and floorplan pass; flat timing fails setup at SS by 30.0 ps on host and dram*_req_ready inputs and hold at FF by 2.3 ps on host_rsp_data outputs; four-state of the top's RTL failed for a missing cell model, passed with the fix of fafb407 (runs/checks.rst)"
synth-3,2026-12-26,a2a6441,ule_slice,synthesis,,,,,,9134,35280,"SS, ideal clocks, read wait buffer of two entries and the memory wrappers' assertions (no cells); build/syn/ule_slice/cells.txt"
trial-slice-tree,2026-12-26,uncommitted,ule_slice,clock tree,,,,,,,,"copies of the tree stage on one placed database: RVT or SLVT buffers, skew bound, early input registers, x4 SLVT clock gates, hold repair once on the routes, scan chains ordered by leaf; runs/closure.rst"
route-slice-6,2026-12-26,75b992c,ule_slice,detailed route,0.0355,0,0.0107,,0,,46261,"layout 6, the flow's own extraction: SLVT tree with a 20 ps skew bound, x4 SLVT gates, chains ordered by leaf, hold once on the routes, memory clock buffers at the M5 straps; 3,400 hold cells; runs/closure.rst"
signoff-slice-6,2026-12-26,75b992c,ule_slice,sign-off,0.0371,0,0.0103,,0,7430,35271,"whole run on layout 6 without --record: 27 checks pass, mutants open 24/30 (control 19/20), record fails against the figures of layout 4; IR 0.679% VDD, 0.611% VSS; 75.66 mW; coverage 100/100"
route-top-12,2026-12-26,b7d2da8,ule_top,detailed route,0.0218,0,0.0099,,0,,44637,"the flow's own extraction, on the routed views of layout 6: slice feeds balanced at the tree and the global routes, routed shift-mode hold stage; 3,489 hold cells; runs/closure.rst"
check-top-12,2026-12-26,b7d2da8,both,project checks,0.0182,0,0.0066,,,,,"flat timing, clock trees on route-slice-6 and route-top-12 with the flow's own extraction: flat setup +18.2 ps at SS, hold +9.9 ps (func FF) and +6.6 ps (shift FF); skew 19.7 ps in the slice, 24.3 ps at the top, 27.5 ps across at SS; all pass"
make-signoff-2,2026-12-26,4390db4,both,release,0.0192,0,0.0084,,0,,,"release 1.0: make signoff from a fresh clone with an empty build folder, 2 h 15 min, 17 of 17 steps pass; slice SIGNOFF OPEN (mutants 24/30), top SIGNOFF OPEN (levels); layouts byte for byte those of route-slice-6 and route-top-12; flat setup +19.2 ps at SS, hold +9.4 ps (func FF) and +8.4 ps (shift FF); runs/release-1.0.rst"
signoff-slice-7,2026-12-26,4390db4,ule_slice,sign-off,0.0371,0,0.0103,,0,7430,35271,"whole run in make-signoff-2 with --record: SIGNOFF OPEN, 27 checks pass, mutants 24/30 (control 19/20); IR 0.679% VDD, 0.611% VSS; 75.66 mW; coverage 100/100; placed 42,701"
signoff-top-3,2026-12-26,4390db4,ule_top,sign-off,0.0247,0,0.0084,,0,6443,21517,"whole run in make-signoff-2 with --record: SIGNOFF OPEN, 28 checks pass, levels open; IR 1.469% VDD, 1.520% VSS with the slices' power; 321.7 mW with the slices; mutants 96.7%/90%; coverage 98.7%/97.4%; placed 41,141"
flat-gap-1,2026-12-26,bf3918d,both,project checks,0.0192,0,0.0084,,,,,"make flat-timing on release 1.0's layouts and sign-off runs with the hold comparison: flat less alone median 0.0 ps; under 30 ps flat, 0.2 ps at the top's endpoints, 0.0 ps in the slices but one memory address pin of u_slice0 at 10.2 ps (16.9 ps flat); doc/plan.rst, Hold margin"
rc-1,2026-12-26,c63c4ab,both,sign-off timing,0.0117,0,0.00548,,,,,"fitted wire values and the hand-off extraction, both levels rebuilt (top on the slice's placement-stage abstract view): sign-off timing slice setup +45.1 ps hold +9.5 ps, top setup +11.7 ps hold +5.5 ps; final.spef equal to sign-off's on every net; runs/rc_correlation.rst"
top-13,2026-12-26,uncommitted,ule_top,final,0.0073,0,0.0107,,0,,35108,"repairs to limits only, no kept placement buffers, DRAM port buffers taken out (2,520): 31,612 cells taps and blocks aside; sign-off electrical failed on 1,433 DRAM inputs without a buffer; setup +5.3 ps at sign-off; runs/top_cells.rst"
top-14,2026-12-26,uncommitted,ule_top,final,0.0264,0,0.0094,,0,,40229,"hold repaired first in func on the global routes, then in shift: 5,428 to 5,906 hold cells at global route, 35,012 to 36,733 cells; the router's padding of narrow ends found in the routed shift stage (RSZ-9495)"
top-15,2026-12-26,ce5c607,ule_top,final,0.0316,0,0.0105,,0,,36139,"shift hold on the tree, func on the global routes, 7 ps margin as extra hold uncertainty, RVT port buffers held during hold repair, chains ordered by leaf: 32,643 cells taps and blocks aside, 1,885 hold; flow's final stage on the hand-off extraction"
top-16,2026-12-26,bf3918d,ule_top,final,-0.0025,-0.0025,0.0075,,0,,,"top on the slice with the new memory feeds and the 7 ps early slice aim: setup -2.5 ps at SS on dram_req_ready into the slices (slices 2 to 12 ps early after routing); development build only"
make-signoff-3,2026-12-26,1b42b02,both,release,0.0017,0,0.0088,,0,,,"release 1.1: make signoff from a fresh clone with an empty build folder, 2 h 23 min, 19 of 21 steps pass; slice SIGNOFF OPEN (mutants 24/30), top SIGNOFF FAIL (routing: 8 M5 spacing markers at the slices' DRAM edges; levels open); clock-tree-top fails (own skew 31.9 ps at SS); flat setup +1.7 ps at SS, hold +11.3 ps (func FF) and +8.8 ps (shift FF); runs/release-1.1.rst"
signoff-slice-8,2026-12-26,1b42b02,ule_slice,sign-off,0.0255,0,0.0115,,0,,35271,"whole run in make-signoff-3 with --record: SIGNOFF OPEN, 27 checks pass, mutants 24/30; IR 0.686% VDD, 0.656% VSS; 75.41 mW; utilization 51.8%; placed 43,013"
signoff-top-4,2026-12-26,1b42b02,ule_top,sign-off,0.0033,0,0.0088,,0,,21581,"whole run in make-signoff-3 with --record: SIGNOFF FAIL on routing (8 M5 spacing markers), 27 checks pass, levels open; IR 1.464% VDD, 1.515% VSS; 320.8 mW with the slices; mutants 96.7%/90%; placed 33,899"
port-1,2026-12-26,uncommitted,both,sign-off,0.0432,0,0.0102,,,,,"development build of the DRAM port queue with the read pointer, on release 1.1's flow: slice sign-off slack check setup +43.2 ps, hold +10.2 ps; top on its routed views, sign-off slack check setup +65.1 ps, hold +9.5 ps func, +5.9 ps shift; flat timing +44.1 ps on the flow's top extraction; runs/port_queue.rst"
abstract-1,2026-12-26,uncommitted,ule_top,sign-off,,,,,,,,"release 1.1's top laid out again on the slice abstract with the pins' own wires in the pins and other nets' metal obstructed as drawn: router 0 violations, sign-off routing (0 markers, was 8), macros and LVS pass; DRC not run"
integ-1,2026-12-26,9f4ea8e,both,final,0.0320,0,0.0110,,0,,,"integrated build of the port queue, the new abstract, the slice's repair margins and the top's memory feeds: slice skew 48.7 ps at SS (two memories 30 and 22 ps from the mean), top own skew 31.9 ps with 66.5 ps slew at six tree buffers behind a lowered clock gate, insertion 401.4 ps, 34,295 top cells; flow setup +32.0 ps top, +50.4 ps slice"
make-signoff-4,2026-12-26,9f4ea8e,ule_slice,sign-off,0.0476,0,0.0113,,,,35269,"make signoff from a fresh clone, stopped after its slice run: SIGNOFF FAIL on electrical (337 DRAM request outputs driven by the queue's read mux with no buffer), mutants 24/30"
integ-2,2026-12-26,cfbda06,both,final,0.0271,0,0.0112,,0,,,"output buffers in the slice, memory delay cells, lowered gate sizing: slice skew 14.0 ps, flow setup +56.3 ps, hold +12.1 ps; top own skew 20.9 ps, across 25.2 ps, slew 58.3 ps, 31,819 cells, flow setup +27.1 ps; flat setup +15.2 ps at SS (host response outputs counted from every register's mean)"
integ-3,2026-12-26,e8a5ec6,ule_top,final,0.0365,0,0.0092,,0,,,"integ-2 with the top's setup repaired to 40 ps on the routes: flow setup +36.5 ps, hold +9.2 ps at FF, own skew 23.7 ps, 31,790 cells; flat setup +38.3 ps, hold +9.2 ps (func and shift FF) on the flow's extraction"
make-signoff-5,2026-12-26,cfbda06,both,release candidate,0.0298,0,0.0072,,0,,,"make signoff from a fresh clone, 21 of 22 steps pass: slice SIGNOFF OPEN (mutants 24/30; setup +56.2 ps, hold +11.6 ps), top SIGNOFF FAIL on electrical (4 slice scan_in pins over the slew limit; setup +29.8 ps, hold +11.2 ps func, +7.2 ps shift; routing, DRC, LVS clean); flat setup +15.2 ps at SS; clock-tree-top 20.9 ps; 31,819 top cells"
integ-4,2026-12-26,066ccc6,ule_top,final,0.0366,0,0.0111,,0,,,"integ-3 with slews repaired in shift before the tree's hold repair: no slew violation at any stage; sign-off parasitics, electrical, slack and clocks pass; flat setup +38.2 ps, hold +11.1 ps func FF, +9.7 ps shift FF; own skew 21.7 ps; 31,831 cells"
make-signoff-6,2026-12-26,e8a5ec6,both,release,0.0383,0,0.0092,,0,,,"release 1.2: make signoff from a fresh clone with an empty build folder, 21 of 22 steps pass; slice SIGNOFF OPEN (mutants 24/30), top SIGNOFF FAIL on electrical (5 slice scan_in pins over the slew limit; levels open); flat setup +38.3 ps at SS, hold +9.2 ps (func and shift FF); clock-tree-top 23.7 / 27.7 ps; runs/release-1.2.rst"
signoff-slice-9,2026-12-26,e8a5ec6,ule_slice,sign-off,0.0562,0,0.0116,,0,,35269,"whole run in make-signoff-6 with --record: SIGNOFF OPEN, 27 checks pass, mutants 24/30; IR 0.646% VDD, 0.608% VSS; 75.46 mW; utilization 51.9%; placed 42,887"
signoff-top-5,2026-12-26,e8a5ec6,ule_top,sign-off,0.0433,0,0.0092,,0,,,"whole run in make-signoff-6 with --record: SIGNOFF FAIL on electrical (5 scan_in slews), 27 checks pass, levels open; routing, DRC, LVS clean; IR 1.465% VDD, 1.516% VSS; 321.0 mW with the slices; placed 31,790"
make-signoff-7,2026-12-26,3764cf2,both,release,0.0382,0,0.0097,,0,,,"release 1.2: make signoff from a fresh clone with an empty build folder, 22 of 22 steps pass in 2 h 38 min; slice SIGNOFF OPEN (mutants 24/30), top SIGNOFF OPEN (levels); flat setup +38.2 ps at SS, hold +11.1 ps func FF, +9.7 ps shift FF; clock-tree-top 21.7 / 26.0 ps; slice final.def as make-signoff-6, top final.def as integ-4; runs/release-1.2.rst"
signoff-slice-10,2026-12-26,3764cf2,ule_slice,sign-off,0.0562,0,0.0116,,0,,35269,"whole run in make-signoff-7 with --record: SIGNOFF OPEN, 27 checks pass, mutants 24/30; figures as signoff-slice-9 (same layout); placed 42,887"
signoff-top-6,2026-12-26,3764cf2,ule_top,sign-off,0.0457,0,0.0098,,0,,,"whole run in make-signoff-7 with --record: SIGNOFF OPEN, 28 checks pass, levels open; electrical, routing, DRC, LVS pass; hold +10.8 ps func FF, +9.8 ps shift FF; port skew 11.7 ps; IR 1.465% VDD, 1.516% VSS; 321.0 mW with the slices; placed 31,831"
flat-ref-1,2026-12-27,e29dd92,both,flat,0.0382,,0.0200,,,,,"make flat-reference on make-signoff-7's layouts: dram0_req_strb[11] setup at SS +38.2 ps in the router's timer (budget from u_egress.g_slice[0].u_lines.g_line[0].low[41] at 331.2 ps) and +78.2 ps in OpenSTA (u_slice1/u_hold_buffer.gen_strobe[22].bits[53] at 380.8 ps), flat mean 355.6 ps; host_rsp_data[39] hold at FF +20.0 ps router (reference at 259.1 ps) and +48.4 ps OpenSTA (225.9 ps), mean 242.9 ps"
dev-memgate-1,2026-12-27,3822f03,ule_slice,dev,0.0497,0,0.0119,,,,,"slice with memory gates hung straight on the tree (no feed buffers), signoff --only slack,electrical,clocks: pass; sign-off clock skew 29.5 ps; gate enables +106.9 ps at SS"
dev-reggate-1,2026-12-27,298a30a,ule_slice,dev,0.0563,0,0.0115,,,,,"slice with memory and register gates: builder latency 222.4-233.4 ps; routed insertion 209.7-231.4 ps (over 230); signoff skew 21.8 ps; top tree mean 397.5 ps, across 398.1 of 400 ps"
dev-feed-1,2026-12-27,0566893,ule_slice,dev,,,,,,,,"memory-gated slice with the gates' feed buffers: 17 memory pins -0.9 to +5.2 ps from the mean at the tree; routed registers 200.0-220.1 ps (skew 20.1); builder 210.6-222.2 ps; top own 18.6 ps, across 25.9 ps"
make-signoff-8,2026-12-27,7d29fd3,both,release,,,,,,,,"release run stopped in backend-slice: a dev build of the same commit put the slice's insertion over 230 ps"
make-signoff-9,2026-12-27,0566893,both,release,0.0450,0,0.0092,,0,,,"release run, fresh clone, empty build: all steps pass but cell-count (top 34,045 > 34,000, 909 more hold cells than 1.2); slice SIGNOFF OPEN (mutants 24/30) setup +57.3 hold +11.7 36.05 mW; top SIGNOFF OPEN (levels) setup +45.0 hold +10.1 func +9.2 shift 158.6 mW; flat +40.5 / +8.9; slice skew 20.1 ps"
dev-holdres-1,2026-12-27,d67e585,both,dev,0.0453,0,0.0097,,,,32377,"make-signoff-9's placed slice from the tree on with the 25 ps DRAM hold reserve (code as d67e585), top rebuilt on the routed slice's views: signoff --only slack,electrical,clocks passes at both levels, slice +56.2 / +11.4 ps, top +45.3 / +9.7 ps; the slice's FF views ask 65 ps of hold at the DRAM read data (94 in make-signoff-9); top 32,377 placed cells with 1,711 hold, slice 43,359; router's extraction: slice skew 20.1 ps, top own 23.2, across 29.8, insertion to 383.7 ps; flat +42.0 / +11.6 func / +9.7 shift"
dev-even-1,2026-12-27,uncommitted,ule_slice,dev,,,,,,,,"slice tree evened out by the router's clock-tree repair straight after the builder, before the constraints follow the tree: the repair's own skew 22.9 to 21.1 ps; routed sinks 182.0 to 218.9 ps at SS (36.9, router's extraction); not taken"
dev-even-2,2026-12-27,uncommitted,ule_slice,dev,0.0536,0,0.0097,,,,,"as dev-even-1, evened once the constraints follow the tree: routed registers alone 200.6 to 218.9 ps (18.3), but the evened leaves left two staging-buffer memories only a level-two feed, 28 ps early, and all sinks 182.0 to 218.9 ps (36.9); not taken"
dev-feedcost-1,2026-12-27,uncommitted,ule_slice,dev,,,,,,,,"memory feeds barred from making their registers more than 1.0 ps later: stopped in the tree stage with memories up to 48 ps off the registers' mean; not taken"
dev-feedcost-2,2026-12-27,uncommitted,ule_slice,dev,0.0482,0,0.0108,,,,,"each memory feed chosen by the farther of its memory and the registers below the feed from the registers' mean: routed sinks 199.4 to 219.4 ps at SS (19.9, router's extraction); the staging buffers' gates still hang on level-four nets; not taken"
make-signoff-10,2026-12-27,d67e585,both,release,,,,,,,,"release run with the DRAM hold reserve, fresh clone, empty build: backend-slice passed at 09:34; stopped at 09:41 in signoff-slice to make the release with the slice's memory gates on the tree (7ec3e07), which a probe had shown to meet the slice's skew target"
dev-topsetup-1,2026-12-27,uncommitted,ule_top,dev,0.0348,0,0.0109,,,,32938,"top of 7ec3e07 with the shift stage's hold repair guarding functional paths under 120 ps of setup at SS instead of 60: layout flow's final setup +34.8 ps (+35.2 without), the worst path moved from host_req_data[347] into an ingress entry to dram3_req_ready into the slice; not taken"
dev-topsetup-2,2026-12-27,uncommitted,both,dev,0.0253,0,0.0122,,,,32904,"as dev-topsetup-1 with dram_req_ready left out of the slice's DRAM hold reserve (its setup requirement at SS in the slice's view 320.0 ps at most, 207.5 without the reserve, 212.7 in make-signoff-9): top's layout flow final setup +25.3 ps on host_req_data[412]; slice hold +8.9 ps at FF in the flow; not taken"
make-signoff-11,2026-12-27,7ec3e07,both,release,0.0355,0,0.0050,,0,,32845,"release run of release 1.3, fresh clone, empty build, 09:41:50 to 12:29:59: all 24 steps pass; slice SIGNOFF OPEN (mutants 24/30) setup +55.8 hold +11.1 36.26 mW skew 12.0 ps; top SIGNOFF OPEN (levels) setup +35.5 hold +10.8 func +5.0 shift 159.1 mW, own skew 10.7, across 23.8 ps; flat +28.0 / +10.7 / +10.7; top 32,845 cells; misses: top and flat setup by 0.2 ps, top shift hold by 1.8 ps"
dev-shifthold-1,2026-12-27,uncommitted,ule_top,dev,0.0212,0,-0.0035,,,,33680,"top of b5d226a with the shift stage's hold repairs taking the scan inputs as arriving 5 ps earlier: signoff --only slack FAIL, hold in shift at FF -3.5 ps at scan_in[39] into the pclk chain's head, setup +21.2 ps; the top's tree came out 50 ps later on average (mean register arrival 377.4 against 327.0 ps at SS in the layout flow), 33,680 placed cells; the trial's wrapper read the constraints again inside each shift stage, and the later tree was not explained, so the attempt is weak; not taken"
bench-rate-1,2026-12-27,60ef5c1,ule_top,bench,,,,,,,,"testbench of 60ef5c1 on release 1.3's RTL: signoff --only design,bench,coverage,mutants with the workload's long first-store phase at four DRAM timings: all pass; first_store_cycles 9.753 (56 / 64; 9.089 at 64 / 64, 9.333 at 52 / 64, 9.059 at 40 / 64), host reads 26.3 lines per 1,000 cycles, repeat store 2.000, latency 8; lines 98.7%, branches 97.4%, mutants 29/30, control 18/20; workload 8.0 s of 40; runs/workload_rates.rst"
bench-rate-2,2026-12-27,46bc0ea,ule_slice,bench,,,,,,,,"testbench of 46bc0ea on release 1.3's RTL: signoff --only design,bench,coverage,mutants with the DRAM model's new latency count: bench 14 of 14 items; first store 8.938 (960 stores at 64 / 64), repeat store 2.000, latency 8; lines and branches 100%; mutants 24/30 OPEN with the same six survivors, control 19/20"
workload-entries-1,2026-12-27,28c4c19,ule_top,bench,,,,,,,,"testbench of 28c4c19 on release 1.3's RTL: make workload-entries: first_store_cycles 6.937 at 24 entries (52 / 64; 6.647 at 64 / 64), 6.222 at 32 entries (40 / 64; 6.202 at 64 / 64); both BENCH PASS"
bench-rate-3,2026-12-27,28c4c19,ule_top,bench,,,,,,,,"testbench of 28c4c19 on release 1.3's RTL: signoff --only bench,goals with the goal's pending row: first_store_cycles_scaled 6.502 against 6.0 fails and is marked open; die_area_um2 has no figure without a layout"
bench-rate-4,2026-12-27,0558b3d,both,bench,,,,,,,,"signoff --only bench on the repaired arbiter (shortest request first, entry freed at the data write's grant): top 18 of 18 items, first_store_cycles 8.750 (8.750 / 8.312 / 8.125 / 7.500 at 64, 56, 52 and 40 / 64), host reads 26.3, repeat store 2, latency 8; slice 14 of 14, first store 8.75"
workload-entries-2,2026-12-27,0558b3d,ule_top,bench,,,,,,,,"make workload-entries on the repaired arbiter: first_store_cycles 6.000 at 24 and at 32 entries at every timing; both BENCH PASS"
dev-arb-1,2026-12-27,0fa6cab,both,dev,0.0419,0,0.0097,,,,,"development build of the RTL repairs (ring head, APB read data, shortest-request arbiter) before the release run: backend-slice and backend-top on the routed slice views, then signoff --only slack,electrical: slice setup +51.8 ps SS, hold +11.6 ps FF; top setup +41.9 ps SS, hold +11.4 ps FF func, +9.7 ps FF shift; signoff --only crossings on the top: pass, shift mode still not searched"
make-signoff-12,2026-12-27,0558b3d,both,release,,,,,,,,"release run of the RTL repairs, fresh clone, empty build, from 20:25:33: stopped at 21:23 in signoff-slice, because the top bench had 14 runs where sign-off allows 12 (seen in a CI run of the same tree) and the scoreboard's started lock had been left without effect by the earlier free"
make-signoff-13,2026-12-27,5f3465e,both,release,,,,,,,,"release run, fresh clone, empty build, from 21:32:53: backend-slice and signoff-slice pass (SIGNOFF OPEN, mutants 24/30; setup +50.0 ps, hold +12.1 ps, 35.94 mW, first_store_cycles_scaled 5.83); backend-top failed at 22:34 in the tree stage: no feed of u_table.u_ram.u_macro kept the clock slew within 50 ps, because placement had left the table's clock gate 33 um from the macro's clock pin (68 to 74 ps at the pin for every feed); stopped"
dev-gate-1,2026-12-27,0a45199,ule_top,dev,0.0419,0,0.0091,,,,,"make-signoff-13's slice and placed top with the top's memory gates moved to their memory clock pins before the feed search: the table's pin behind a BUFx2 from clknet_6_0_0_clk, +0.8 ps from its aim at SS, pin slew about 30 ps; the rest of backend-top passes; signoff --only slack,electrical: setup +41.9 ps SS, hold +10.6 ps FF func, +9.1 ps FF shift"
make-signoff-14,2026-12-27,0a45199,both,release,0.0419,0,0.0091,,0,,33148,"release run of release 1.4, fresh clone, empty build, 22:42:12 to 02:59:08: all 24 steps pass; slice SIGNOFF OPEN (mutants 24/30) setup +50.0 hold +12.1 35.94 mW skew 14.4 ps; top SIGNOFF OPEN (levels) setup +41.9 hold +10.6 func +9.1 shift 160.9 mW, own skew 17.7, across 28.8 ps; flat +35.4 / +10.7 / +9.1; IR sums VDD 1.332% VSS 1.459%; first_store_cycles_scaled 5.83; top 33,148 cells"
workload-entries-3,2026-12-28,8403460,ule_top,bench,,,,,,,,"make workload-entries on release 1.4's RTL (the scoreboard lock removed): first_store_cycles 6.000 at 24 and at 32 entries at every timing (64, 56, 52 and 40 / 64); both BENCH PASS"

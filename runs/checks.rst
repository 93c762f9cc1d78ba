Scan flush and four-state reset runs
====================================

Two checks of the project's own complement the sign-off run. The scan flush
shifts a pattern through every chain of a level's placed or final netlist,
and the four-state run resets each level's RTL and synthesized netlist from
an unknown state and watches its control outputs. Both were run on the
design at commit ``6e4924f``, whose RTL is that of ``1ac270c``, with the
simulator on four threads. Every log named below lies under
``build/checks/``.

============================== ===============================================================
Target                         Run
============================== ===============================================================
``scan-flush-slice``           Flush of the slice's newest netlist, ``final.v`` or ``6_place.v``
``scan-flush-top``             Flush of the top's newest netlist, with the slice's in
                               ``u_slice0`` to ``u_slice3``
``fourstate-slice``            Reset of the slice's RTL and of its synthesized netlist
``fourstate-top``              Reset of the top's RTL and of its synthesized netlist with the
                               slice's netlist
============================== ===============================================================

Runs in make signoff
--------------------

``make signoff`` at commit 557c51f ran all four targets after the whole
sign-off runs of both levels (run make-signoff-1 of ``runs/runs.csv``), on
the routed slice of layout 4 and the routed top of run 11.

==================== ================================================ ======
Target               Run                                              Result
==================== ================================================ ======
``scan-flush-slice`` 8 chains of ``build/ule_slice/final.v``, 11,899  pass
                     flops, longest 1,488, each shifted 64 bits
                     through
``scan-flush-top``   40 chains of ``build/ule_top/final.v`` with the  pass
                     slice's ``final.v`` in each slice, 57,846 flops,
                     longest 1,488
``fourstate-slice``  RTL and netlist, 12 control outputs known in all pass
                     1,000 cycles after a 128-cycle reset
``fourstate-top``    RTL run stopped: no model for the library cells  fail
                     of the reset synchronizers
==================== ================================================ ======

The top's RTL instantiates an inverter and an AO22 in each reset
synchronizer since commit d2c0c02, and its four-state run compiled the RTL
with the memory and clock-gate models alone. From commit fafb407 the RTL run
takes the library cells' models, as the netlist runs do, and both top runs
pass (17 control outputs known in all 1,000 cycles after reset). That
rerun was made by hand on the same build, not inside ``make signoff``.

The sections below record the first runs, on earlier netlists.

Scan flush
----------

Each chain is traced in the netlist from ``scan_in[k]`` through the SI and
QN pins of its flops, and through buffers and inverters, to ``scan_out[k]``.
The trace fails on a chain that stops, forks, loops, ends at another port or
mixes clocks, on a top chain that is not the slice chain given in the
Lumby-ULE interface specification (Clocks, resets and test), and on any scan
flop that lies on no chain. ``SDFHx1`` has only QN, so each flop inverts, and
a chain with an odd count of flops and inverters returns the pattern
inverted.

The testbench holds ``scan_en`` and ``test_mode`` at 1, as the ``shift``
mode of the Lumby-ULE design plan (Test) has them, keeps both resets
inactive, and runs both clocks at 100 MHz a quarter period apart, so that a
chain that mixed them would lose or repeat a bit. It shifts 32 bits of ``0011`` and then 32
of ``1100`` into every chain and compares each chain's output from the
cycle given by its traced length. The junction of the two halves shows an
error in length by any multiple of four. The cells are the PDK's models in a
run-time copy, with the flop outputs delayed by 50 ps so that a flop whose
clock arrives a few delta cycles late still samples its neighbour's old
value, and the clock gate is the project's own model.

=========== ======================================= ============ ====== ====== ======= ======
Level       Netlist                                 Sum          Chains Flops  Longest Result
=========== ======================================= ============ ====== ====== ======= ======
ule_slice   ``build/ule_slice/6_place.v``           1a7150126ea4 8      11,721 1,466   pass
ule_slice   ``build/ule_slice/final.v``             2a1d7e3eec7b 8      11,721 1,466   pass
ule_top     ``build/ule_top/6_place.v`` with the    e75351d00a87 40     56,530 1,466   pass
            slice's ``6_place.v``
=========== ======================================= ============ ====== ====== ======= ======

The routed ``final.v`` comes from a placement older than the present
``6_place.v``, which the target takes as the newer. Slice chains 0 to 6 hold
1,465 flops and chain 7 holds 1,466. The top's own chains 32 to 38 hold 1,366
or 1,367 flops and its ``apb_pclk`` chain 39 holds 83. The slice's target
took 6 s and the top's 14 s.

::

  chain 33: 1367 flops, parity 1, 64 bits compared, 0 mismatches
  chain 39: 83 flops, parity 1, 64 bits compared, 0 mismatches
  scan flush: 40 chains, 0 failed
  scan flush: pass, 40 chains of ule_top (build/ule_top/6_place.v, build/ule_slice/6_place.v) each shifted 64 bits through

Four-state reset
----------------

Each testbench starts from an unknown state with memories unknown, asserts
``rst_n`` (and at the top ``apb_presetn``) 0.1 ns after the start, so that
the asynchronous flops see an edge, and releases each after the minimum
length in the Lumby-ULE interface specification (Resets): 128 ``clk`` cycles
and 4 ``apb_pclk`` cycles. ``clk`` runs at 1 GHz and ``apb_pclk`` at
100 MHz, offset by 0.37 ns. Requests, APB and scan inputs are held at 0,
every DRAM port is ready, ``host_rsp_ready`` is 1, and ``dram_init_done``
rises 16 cycles after the release. The control outputs are sampled at every
falling ``clk`` edge for 1,000 cycles from the release, and a single unknown
or floating bit fails the run. The simulator's lints are errors, and the
design's assertions are off until the release (see below).

========= ==========================================================================
Level     Control outputs
========= ==========================================================================
ule_slice ``req_credit``, ``rsp_valid``, ``rsp_error``, ``rsp_last``, ``cmt_valid``,
          ``cmt_status``, ``sts_ring_full``, ``sts_open_room``, ``sts_entries``,
          ``dram_req_valid``, ``dram_req_op``, ``dram_req_last``
ule_top   ``host_req_ready``, ``host_rsp_valid``, ``host_rsp_kind``,
          ``dramN_req_valid``, ``dramN_req_op`` and ``dramN_req_last`` of each
          channel, ``apb_pready``, ``apb_pslverr``
========= ==========================================================================

============= ========================================================== ======= ======
Run           Sources                                                    Outputs Result
============= ========================================================== ======= ======
slice RTL     ``designs/ule_slice.json``                                 12      pass
slice netlist Synthesis of the same RTL (e583b001a84b, equal to           12      pass
              ``build/syn/ule_slice/ule_slice.v``)
top RTL       ``designs/ule_top.json``                                   17      pass
top netlist   Top synthesized with ``ule_slice`` as a black box without   17      pass
              its timing view (3d9fd36249b0), with the slice netlist
============= ========================================================== ======= ======

The runs went through the whole start-up. In each slice ``req_credit`` was 1
in 4 cycles, the four initial credits, and at the top ``host_req_ready`` was
1 in the last 739 of the 1,000 cycles, after the table clear.

Failure on bad inputs
---------------------

The bad inputs lie in ``build/checks/bad/``. The first three and the RTL
copy were written by ``make_bad.py`` there, from the placed slice netlist and
the RTL, and the two netlists of the last were kept from synthesis of the RTL
before and after the DRAM tags became 7 bits. Each run below failed with
exit 2 from make.

===================== ============================================== ================================================
Target                Bad input                                      Outcome
===================== ============================================== ================================================
scan-flush-slice      ``slice_cut.v``: SI of flop 701 of chain 3     Trace: chain from scan_in[3] stops at net
                      tied to 0                                      _07770_ after 700 flops
scan-flush-slice      ``slice_swapped.v``: scan inputs of flops 301  Trace: 600 scan flops on no chain
                      and 901 of chain 2 exchanged
scan-flush-slice      ``slice_no_shift.v``: SE of one flop of chain  Simulation: chain 5, 32 of 64 bits wrong
                      5 tied to 0
scan-flush-top        A slice netlist that does not exist            netlist build/checks/bad/missing.v is missing
fourstate-slice-rtl   ``ule_slice_input.sv`` with ``credits_owed``   req_credit unknown in 998 of 1000 cycles
                      left without reset
fourstate-top-netlist ``top_8bit_tags.v``, from the previous RTL,    Lint: 8 bits are assigned to 7 (WIDTHTRUNC)
                      with ``slice_7bit_tags.v``
===================== ============================================== ================================================

Exchanging only the scan inputs of two flops in one chain closes the section
between them into a loop, which the trace reports. Exchanging two flops'
places completely leaves a working chain of the same length, which no flush
can tell from the stitched one. Before the lints were made errors, the last
bad input passed, because the simulator truncated the mismatched ports
without a message.

Open points
-----------

The top's synthesized netlist could not be made by the flow from the present
RTL. The slice's timing view still comes from the placement with 8-bit DRAM
tags, and synthesis of the top stops on the 7-bit ports of the RTL
(SV-025). ``fourstate-top`` fails for that reason until the slice's view is
written again, and the passing top netlist run above was synthesized in
``build/checks/syn_noview`` without the view.

The reset synchronizers now sample the raw reset as data, so the slices'
``rst_n`` is unknown at the first two ``clk`` edges after power-up. In the
top's RTL run the slices' concurrent assertions in ``ule_slice_control.sv``
(line 376) and ``ule_ring.sv`` (line 136) then fail at 0.5 ns and 1.5 ns,
since ``disable iff (!rst_n)`` does not act on an unknown reset. The
testbenches turn the design's assertions off until the release, and
``disable iff (rst_n !== 1'b1)`` in the RTL would remove the failures.

The flush runs without delays, so it shows the connections and the shift
mode's static values, not shift timing, which sign-off's ``shift`` mode
covers. Capture with ``scan_en`` at 0 is not exercised. The four-state runs
keep every interface idle, so no unknown that only traffic reaches is seen.
The placed top and slice netlists flushed above predate the 7-bit DRAM tags.

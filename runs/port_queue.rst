DRAM port queue
===============

The slice's DRAM request queue (``u_port``) holds four beats of 338 bits
(op, beat address, tag, last, data and strobes) in front of the request
port. In release 1.1 entry 0 was the port register and every beat taken
shifted the other entries down into it, so ``dram_req_ready`` took part in
the load enables of all 1,352 entry flops as well as in the position where
a new beat was written. The queue now keeps each entry where it was written
and reads the head through a registered read pointer, and the ready input
reaches six flops.

Cause
-----

In release 1.1 the worst setup paths of the top and of flat timing cross
into a slice from the ready input of its DRAM port, and in the slice's own
sign-off the ready input starts the worst path of 1,232 endpoints, where no
other input pin starts more than one. The figures come from release 1.1's
sign-off run and its flat timing (func mode, SS corner). The cells are
counted from the input pin to the endpoint.

=========================== ============================================ ========= =====
Timing                      Worst path from ``dram*_req_ready``          Slack     Cells
=========================== ============================================ ========= =====
Top, sign-off               ``dram2_req_ready`` to ``u_slice2``          +3.3 ps   1
                            (the slice view's setup, 250.4 ps)
Slice, sign-off             to ``u_port.control[1][33]``                 +70.7 ps  (a)
Flat                        to ``u_slice2/u_port.reserved[2]``           +1.7 ps   10
Flat                        to ``u_slice2/u_port.control[1][33]``        +29.2 ps  9
=========================== ============================================ ========= =====

(a) The slice's sign-off report prints its five worst paths, none of them
from the ready input, so that path's cells were not read there.

The flat path to the reservation count runs through the top's input
buffer, the slice's port buffer, the NAND2 that forms the pop, three
buffers of the ready tree, three full adders and the reset AND2:

::

                        450.0  853.9 v input external delay
       1    1.2   16.3    2.5  856.4 v dram2_req_ready (in)
       1    1.1    8.0   17.2  873.6 v input33031/Y (BUFx6f_ASAP7_75t_SL)
       2    4.0   29.0   37.9  911.4 v u_slice2/port_buffer5304/Y (BUFx2_ASAP7_75t_R)
       5    4.3   34.7   25.5  937.0 ^ u_slice2/remap4542/Y (NAND2x2_ASAP7_75t_SL)
       3    2.5   14.6   22.8  959.8 ^ u_slice2/rebuffer2890/Y (BUFx3_ASAP7_75t_SL)
       7    7.3   29.4   26.8  986.6 ^ u_slice2/rebuffer7362/Y (BUFx3_ASAP7_75t_SL)
       9   14.1   54.6   38.3 1024.9 ^ u_slice2/rebuffer2216/Y (BUFx3_ASAP7_75t_SL)
       2    2.0   78.9   89.0 1113.9 v u_slice2/_55286_/SN (FAx1_ASAP7_75t_L)
       1    1.5   82.8   63.3 1177.1 ^ u_slice2/_55288_/CON (FAx1_ASAP7_75t_R)
       1    0.5   56.2   69.3 1246.4 ^ u_slice2/_55290_/SN (FAx1_ASAP7_75t_R)
       1    0.7   16.4   39.1 1285.5 ^ u_slice2/_55291_/Y (AND2x2_ASAP7_75t_R)
                  16.4    0.1 1285.5 ^ u_slice2/u_port.reserved[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                              1285.5   data arrival time

The path to the entries goes from the pop through the compare of the
write position (XNOR2, OR3, OR2) and a buffer that drives 32 loads into
each entry's load mux (OA332).

Change
------

The four entries are loaded at a two-bit write pointer and read at a
two-bit read pointer, and their load enables depend on ``push`` and the
write pointer alone. The 338 port bits come from a 4:1 mux of the entries
under the registered read pointer. ``dram_req_valid`` is the register
``head_valid``, and the queue is full when ``head_valid`` is set and the
two pointers are equal. The reservation count adds ``beat_issue`` first,
and the pop then picks that sum or the sum less one, so that the ready
input enters at the last gate.

The ports and both assertions are kept. The assertion on ``push`` reads
the new full flag in place of the last entry's valid bit. The control
fields of every entry reset to zero as before, so the request fields read
zero after reset. The data and strobes are not reset, as before.

Proof
-----

``make port-queue-proof`` proves with SymbiYosys that the new queue and
release 1.1's queue, kept in the proof folder as ``ule_slice_port_shift``,
behave the same at their ports. Both take the same inputs in a miter, under
the legal input that the old queue's assertions state (``push`` only when
the last entry is free or a beat leaves, ``beat_issue`` only with
``space``), with a reset in the first cycle and at any later cycle. The
miter asserts in every cycle:

- ``dram_req_valid`` and ``space`` are equal.
- While ``dram_req_valid`` is 1, every request field is equal.
- In the cycle after a reset, the control fields are equal (zero).
- The terms of the assertion on ``push`` (full and pop) are equal.

The formal front end does not take concurrent assertions, so the target
drops the two assertion lines of each queue and fails when it does not
find exactly two. The induction is carried by invariants on the state:
the old queue's valid bits are contiguous, its count equals the distance
between the pointers, its entries stand in the ring from the read pointer
on, and the two reservation counts are equal.

================================== ===================================== ======
Task                               Engine                                Result
================================== ===================================== ======
Bounded, 6 cycles from reset       smtbmc, Yices                         pass
Unbounded, induction of depth 2    smtbmc, Yices                         pass
Covers (full queue with push and   smtbmc, Yices, 12 cycles              pass
pop, a head at entry 3, a push
right after reset)
================================== ===================================== ======

The target took 9 min 14 s, most of it in the induction step (SBY 0.68,
Yosys 0.69).

A copy of the queue whose read pointer does not advance when a beat
leaves in the same cycle as a push arrives makes the target fail (exit 2).
The bounded task finds the fault at step 3 on the count invariant, and the
induction step fails on the port fields among others:

::

  [port_queue_bmc] summary:   failed assertion port_queue_miter._witness_.check_304 at port_queue_miter.sv:105.7-105.39 step 3
  [port_queue_bmc] DONE (FAIL, rc=2)
  [port_queue_prove] summary:   failed assertion port_queue_miter._witness_.check_270 at port_queue_miter.sv:78.22-78.88
  [port_queue_prove] DONE (UNKNOWN, rc=4)
  make: *** [proof/proof.mk:14: port-queue-proof] Error 6

Benches, gate simulation and mutants
------------------------------------

The checks below were run on the new RTL, with the sign-off command unless
the row names a make target. The routed netlist is the layout below.

================================================================= =========================================================
Check                                                             Result
================================================================= =========================================================
Slice bench (``design,bench``)                                    pass, 14 of 14 items
Top bench (``design,bench``)                                      pass, 16 of 16 items
Slice synthesis (``make synth-slice``)                            11,790 registers, 35,278 cells (11,789 and 35,280 before)
Slice gate simulation (``gatesim``)                               pass, 22 of 22 items, synthesized and routed netlists
Four-state reset of the slice RTL (``make fourstate-slice-rtl``)  pass, 12 control outputs known after reset
Slice coverage                                                    100% of lines, 100% of branches
Slice mutants, all                                                24 of 30 caught (80%, 85% needed), 1 set aside
Slice mutants, control                                            19 of 20 caught (95%, 70% needed), 2 proved equivalent
================================================================= =========================================================

The draw equals release 1.1's but for the queue's own mutant. Release
1.1's drew ``position == 3'(k)`` stuck at 1 in a load enable, and the new
RTL draws bit 0 of the constant in ``read_pointer + 2'd1`` inverted, which
leaves the read pointer in place. The logoff run catches it. The seven
survivors are release 1.1's, none of them in the queue:

======= ================================= ===================================================
Mutant  Site and change                   Why no bench run catches it
======= ================================= ===================================================
3       ``ule_filter.sv:91``, the filter  The memory is read in idle cycles and the data is
        memory's enable stuck at 1        not used, a change of power only
4       ``ule_hold_buffer.sv:78``, merges At 16 scoreboard entries no more than 26 hold slots
        into hold slot 28 keep no strobes are busy, so slot 28 is never allocated
9       ``ule_slice_response.sv:230``,    A host read tag is freed on the answer of the tag
        bit 0 of the tag compare inverted that differs in bit 0, which shows only with a third
                                          read outstanding, and two egress credits allow two
21      ``ule_hold_buffer.sv:63``, one    The slot stays busy, and the other 31 slots cover
        slot is not freed at release      the 26 that can be busy at once
27      ``ule_hold_buffer.sv:101``, a     Only bytes whose strobe is 0 are left unwritten,
        full write takes the byte mask    and the bench's memory model writes only strobed
                                          bytes
28      ``ule_hold_buffer.sv:45``, the    All 32 slots are never busy at once
        free flag never falls
97      ``ule_hold_buffer.sv:77``, slot   Slot 26 is never allocated
        26 keeps no strobes at allocation
======= ================================= ===================================================

After layout
------------

In a development build (run port-1), ``make backend-slice`` laid out the
slice with the new RTL in 4 min 40 s.
The sign-off command's slack check ran on that layout, and an STA session
of the flow's own extraction read the paths from the ready input on it and
on release 1.1's routed slice (func mode, SS corner).

================================================================== ============ ============
Routed slice                                                       Release 1.1  This change
================================================================== ============ ============
Sign-off, worst setup                                              +25.5 ps     +43.2 ps
Sign-off, worst hold (FF)                                          +11.5 ps     +10.2 ps
Sign-off, endpoints whose worst path starts at ``dram_req_ready``  1,232        3
Sign-off, worst of those                                           +70.7 ps     +259.2 ps
Sign-off, worst into ``u_port.reserved``                           +40.6 ps     +153.2 ps
Sign-off, worst ``dram_req_*`` output                              +144.0 ps    +163.6 ps
Flow's timing, endpoints reached from ``dram_req_ready``           1,359        6
Flow's timing, worst path from ``dram_req_ready``                  +35.9 ps     +210.1 ps
Flow's timing, cells on that path                                  10           5
================================================================== ============ ============

Both worst paths from the ready input in the flow's timing end at
``u_port.reserved[2]``. The ready input now passes the port buffer, an
AO21, an inverter, an AND2 and an AO331. The worst reservation paths start
at the issue queue's read pointer, through ``beat_issue``. The worst output runs from
``read_pointer[0]`` through its fan-out tree (AND2, INVx5, a buffer to 24
loads) and the mux (OAI22, AO221) to ``dram_req_data[65]``. Before, it ran
from ``control[0][38]`` to ``dram_req_addr[30]``.

The top was then laid out on the new slice's routed views
(``make backend-top`` with ``TOP_SLICE_LIB`` and ``TOP_SLICE_LEF``, 10 min
49 s), and ``make flat-timing`` timed both levels together, on the sign-off
extraction of the new slice and the flow's own extraction of the top, since
no sign-off run has extracted the new top. Every mode and corner passes.

=============================================== ============ ============
Flat timing (setup func at SS)                  Release 1.1  This change
=============================================== ============ ============
Worst setup                                     +1.7 ps      +44.1 ps
Worst path from ``dram*_req_ready``             +1.7 ps      +127.2 ps
Cells on that path                              10           8
Worst path across a slice boundary              +1.7 ps      +81.2 ps
Worst hold, func at FF                          +11.3 ps     +9.6 ps
Worst hold, shift at FF                         +8.8 ps      +5.8 ps
=============================================== ============ ============

The worst flat path from a ready input now runs from ``dram1_req_ready`` to
``u_slice1/u_port.reserved[2]`` through the top's input buffer and a hold
buffer. The worst paths across a slice boundary are now the request
outputs, from ``u_slice2/u_port.read_pointer[0]`` to ``dram2_req_addr[20]``,
and the worst setup of the whole is a host response output of the top
(``u_egress.out_select[32]`` to ``host_rsp_data[263]``).

The sign-off command's slack check on the new top (its own run, the
slices by their routed views) gives:

=============================================== ============ ============
Top, sign-off slack                             Release 1.1  This change
=============================================== ============ ============
Worst setup (func, SS)                          +3.3 ps      +65.1 ps
Worst path from ``dram*_req_ready`` (func, SS)  +3.3 ps      +130.8 ps
Worst hold (func, FF)                           +10.7 ps     +9.5 ps
Worst hold (shift, FF)                          +8.8 ps      +5.9 ps
=============================================== ============ ============

The top's worst setup path is now ``host_req_valid`` into
``u_ingress.host_req_ready``. Its worst hold in shift mode fell by 2.9 ps,
on the scan path from ``scan_in[39]`` into ``u_apb.access_wdata[31]``, the
same chain as release 1.1's worst (``access_wdata[27]``), which the queue
does not touch. It comes with the new layout of the top and was not
analysed further.

The figures above are those of the development builds. In release 1.2
(make-signoff-7, commit 3764cf2) no path from a DRAM ready input is among
the ten worst setup paths of the slice, of the top or of flat timing in
``runs/worst_paths.rst``, which start at +56.8, +45.1 and +43.5 ps, so each
such path has at least that much slack there; the release's own worst
figures are in ``runs/release-1.2.rst``. The paths from the ready input
were not reported one by one on the release's layout.

Synthesis estimates the slice's worst setup at -87.5 ps (-89.7 ps before)
but its total negative slack at -6.45 ns against -1.91 ns, over 232
endpoints against 116, none of them in ``u_port`` (most in the hold buffer,
the commit unit and the arbiter). The routed slice meets setup with more
margin than before, and the cause of the estimate's change was not looked
into.

Not checked
-----------

Of the sign-off command's checks, only slack ran on the new top, and only
slack and gate simulation on the new slice: equivalence, rtl, clocks
(port-register skew), electrical, routing, DRC and LVS did not run on
either, so the top's routing markers at the slices' DRAM edges have no
figure after the change. Flat timing used the flow's extraction of the top.
The proof runs on Yices alone, and no sum in it is wider than three bits.

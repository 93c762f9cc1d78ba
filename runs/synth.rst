First synthesis
===============

Both levels were synthesized from the RTL as it stood (content sum
``c0afbcf87360`` over ``rtl/*.sv``, before the first commit), at the slow
corner (SS, 0.63 V, 100 C) with the RVT, LVT and SLVT cells and RVT flops,
in the ``func`` mode of their constraints. Every register of the RTL was
kept under its own name. The top was synthesized with ``ule_slice`` as a
black box timed by the slice's first timing view, which comes from a placed
but unrouted slice and is an estimate. ``SB_ENTRIES`` was 16 in the package.

Cell counts
-----------

===================== ========== ========
Cell class            ule_slice  ule_top
===================== ========== ========
Flip-flops            11,721     9,650
AND-OR and OR-AND     11,138     4,807
Inverters, buffers    7,447      4,353
NAND, NOR, AND, OR    3,247      1,273
XOR and XNOR          1,774      31
Adder cells           726        17
Clock gates           56         22
Tie cells             2          2
Memory macros         9          2
Slices                           4
Total                 36,120     20,161
SLVT share            4.2%       3.2%
Area (um2)            9,104      47,382
===================== ========== ========

The top's area includes its four slices at the area of their timing view
(42,542 um2) and its two macros (1,032 um2), which leaves 3,808 um2 of its
own cells. The slice
is 34% over the plan's 27,000 cells and the top 12% over its 18,000. Both
stay far inside the sign-off ceiling (1.5 times the limits file's 54,000 and
36,000). The slice's cell area, 5,827 um2 without its 3,277 um2 of macros,
is 10% over the 5,300 um2 of its floorplan before scan flops and macro hold
cells are added.

Flip-flops make up a third of the slice, and five units hold 78% of them.

================ ===========
Slice unit       Flip-flops
================ ===========
u_input          3,230
u_hold_buffer    2,337
u_port           1,359
u_scoreboard     1,280
u_response       892
other units      2,623
================ ===========

Scoreboard size
---------------

The slice was also synthesized at other ``SB_ENTRIES`` values, from copies
of the package (``make synth-entries``).

========== ======== ========== ==========
SB_ENTRIES Cells    Flip-flops Area (um2)
========== ======== ========== ==========
16         36,120   11,721     9,104
24         37,809   12,361     9,476
32         40,629   13,001     9,832
========== ======== ========== ==========

An entry costs about 280 cells. Of the accepted range, 16 entries come
nearest to 27,000 and still leave the slice about 9,000 cells over it, so the
entry count cannot bring the slice to its planned size. At 16 entries the
first-store interval is 9 cycles, which the specification's scaled figure
allows. The rest of the excess lies in the input buffer, the hold buffer's
per-slot strobes and the DRAM port registers.

Worst paths
-----------

Slack by the synthesis tool's timing at SS, with ideal clocks and wires by
fan-out. The tool's own estimate of the layout misses 1.0 GHz by 20 ps at
both levels. The worst slack is -134.8 ps in the slice (total -32.7 ns over
375 endpoints listed) and -110.8 ps in the top (total -3.9 ns).

===== ========= ========= ============================================ ===================================================
Level Slack (ps) Endpoints From                                         To
===== ========= ========= ============================================ ===================================================
slice -134.8    256       ``u_input.field_ptr``                        write masks of ``u_hold_buffer.u_ram`` macros
slice -84.3     4         ``u_response.read_valid``                    ``u_arbiter.beat_slot``
slice -74.8     15        ``u_input.field_ptr``                        ``u_scoreboard.hazard_seen``
slice -71.8     4         ``u_response.read_valid``                    ``u_arbiter.more_slot``
slice -61.7     64        ``u_response.read_tag``                      ``u_commit.tag_group``
slice -45.2     16        ``u_response.read_valid``                    read addresses of ``u_hold_buffer.u_ram`` macros
top   -110.8    3         ``host_rsp_ready`` (port, 650 ps budget)     ``u_egress.own_count``
top   -74.6     4         ``host_rsp_ready``                           ``u_egress.completion``, ``u_egress.last``
top   -57.4     4         ``u_commit.head_pointer``                    ``u_commit.state``
top   -50.5     11        ``u_commit.head_pointer``                    ``u_commit.done_epoch``
top   -41.7     3         ``u_egress.g_slice.u_lines.read_line``       ``u_egress.host_rsp_data``
===== ========= ========= ============================================ ===================================================

The host input budget leaves about 250 ps from the pin, so ``host_rsp_ready``
must go straight into flops at the pin. The macros' write masks and read
addresses must come from flops with little logic after them, because the
macros' setup takes 50 ps of the cycle and their inputs carry the 10% derate.

CRC-32
------

The formatter's CRC-32 is written one bit at a time over the 256-bit beat.
Synthesized as written, it became a chain of 256 XOR gates, the slice missed
the clock by 2,310 ps and the tool relaxed every other path with it
(38,903 cells). Rebuilding XOR networks as balanced trees in synthesis
(``set_design_rules -rebuild parities``) brought it within the clock and
removed about 2,300 cells. No RTL change was needed.

Checks
------

The slice's netlist was proved equal to its RTL (``make equiv-slice-synth``,
about 30 s), and so was the placed slice built from it, with stitched chains,
``scan_en`` held at 0 and ``scan_out`` removed from both designs
(``make equiv-slice-placed``, about 25 s). Neither netlist names ``fakeram7_64x256``, and both levels are far
under the 32% SLVT limit. The top's netlist was not checked for equivalence.

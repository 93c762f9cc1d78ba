Power by group
==============

Sign-off reports one workload power for each level. ``make power-groups``
splits that figure into groups of cells at both levels and checks that the
groups add up to it. Each level is read from its routed database
(``build/LEVEL/final.odb``) with the inputs of the sign-off power run: the
typical-corner Liberty of the cells, the memory Liberty that sign-off wrote,
the TT parasitics, the port loads and drivers, and the activity of every pin
from the workload simulation. The sign-off folders are given by
``POWER_SLICE_SIGNOFF`` and ``POWER_TOP_SIGNOFF``, which default to the
folders that ``make signoff`` fills. Tables are written to
``build/power/LEVEL/groups.rst`` and ``groups.json``, one line for each
instance to ``instances.tsv``. All values are in mW.

The release 1.0 column was made from the release-1.0 layouts with both
variables pointed at the release-1.0 sign-off run. The After column is
release 1.1, from the ``power-groups`` step of make-signoff-3 on its own
sign-off runs. The cell counts are release 1.0's.

Method
------

As in sign-off, no clock is defined while power is computed, so a gated
branch keeps its simulated activity instead of the full clock rate. The power
of each instance is taken from the timer, and every instance falls into the
first group below that matches it.

=================================== ==========================================================
Group                               Contents
=================================== ==========================================================
Clock tree buffers and inverters    Cells on the clock network (``clkbuf_*``, ``memory_clock*``,
                                    ``slice_clock*``) other than clock gates
Clock gates                         ``ICG*`` cells on the clock network
Register clock pins                 Internal power drawn through the clock pin of each register
Memory clock pins                   Internal power drawn through the clock pins of each memory
Memories, other pins                The rest of the memories' power, their leakage included
Memory allowance                    Fixed power for each memory, from ``[power.macro_mw]`` of
                                    the level's sign-off configuration
Registers, other pins               The rest of the registers' power
Logic from synthesis                Every cell not named below, tie cells included
Repair buffers                      ``rebuffer*``, ``load_slew*``, ``split*``, ``wire*``,
                                    ``max_length*``, ``max_cap*``, ``remap*``, ``gate_clone*``
Hold buffers                        ``hold*``
Port buffers                        ``input<n>``, ``output<n>``, ``port_buffer*``,
                                    ``scan_out_buffer*``
Taps and fill                       ``TAPCELL*``, ``FILLER*`` and ``DECAP*`` cells
Nets driven by the partitions       Switching of the top's nets driven by slice outputs
``u_slice0`` to ``u_slice3``        The slice's own sign-off power, once for each instance
=================================== ==========================================================

The clock network is traced once power is known. The mode's constraints are
loaded, and the trace starts at the source of every clock and follows any
cell that is neither a register nor a block, clock gates included, up to the
clock pins of registers and memories. At both levels the trace finds exactly
the cells that sign-off counts as its clock group (801 in the slice, 693 at
the top).

The timer gives power per instance, not per pin. The clock pins' share is
therefore found as the drop in a register's or memory's internal power when
the activity of its clock pins is set to zero, with the duty kept so that
leakage stays the same. A pin counts as a clock pin when its Liberty says
``clock : true``. Clock gates are counted whole on the clock network.

The Fixed column holds the allowances, which sign-off adds to the total and
does not split into internal, switching and leakage. A slice instance
carries the slice's own sign-off figures, its memory allowance in Fixed.

Checks
------

The target fails when any of the following does not hold, and when an input
file or report section is missing or a line of the activity or of the
instance list can't be read.

======================================================= =====================================
Check                                                   Limit
======================================================= =====================================
Internal, switching and leakage of the groups against   0.1% of the level's timer total
the timer's design total
Groups against the level's total (timer, allowances     0.1%
and slices)
Total against ``power_mw`` of the sign-off report       1%
Pins on nets without workload activity                  No more than in sign-off's
                                                        ``power/unannotated.txt``
Layout of the sign-off run                              ``final.def`` hash in its report equal
                                                        to that beside the database
Corner and cell libraries                               Those of the sign-off power run
Clock pin power counted in the groups                   All of it, within 0.1%
======================================================= =====================================

Each check was seen to fail on a bad input: sign-off folder missing
(``missing input build/signoff/ule_slice_full/parasitics/TT.spef``), an
activity line cut short (``activity.tcl:5: line not understood``), the
activity of one unit removed (``550 pins without workload activity, where
sign-off left 0``), a sign-off figure raised by 5% (``total 75.660 mW
differs from the sign-off figure 79.443 mW by -4.76%``), one memory removed
from the instance list (the group sums against the timer's total), a
non-numeric field in that list, clock pin power on an inverter, the top's
layout given for the slice's run, and the FF corner asked for.

Slice
-----

====================================== ====== ======== ========= ======= ====== ====== ======
Group                                  Cells  Internal Switching Leakage Fixed  1.0    After
====================================== ====== ======== ========= ======= ====== ====== ======
Clock network                          801    53.277   2.199     0.033   0.000  55.510 55.315
Clock tree buffers and inverters       745    1.061    2.198     0.031   0.000  3.290  3.119
Clock gates                            56     0.037    0.001     0.003   0.000  0.041  0.040
Register clock pins                           6.449    0.000     0.000   0.000  6.449  6.425
Memory clock pins                             45.730   0.000     0.000   0.000  45.730 45.730
Memories, other pins                   9      0.021    0.078     1.160   0.000  1.260  1.260
Memory allowance                              0.000    0.000     0.000   16.000 16.000 16.000
Registers, other pins                  11789  0.268    0.266     0.007   0.000  0.541  0.526
Logic from synthesis                   23237  0.363    1.020     0.014   0.000  1.397  1.303
Repair buffers                         3322   0.075    0.425     0.008   0.000  0.508  0.563
Hold buffers                           3400   0.170    0.265     0.000   0.000  0.435  0.434
Port buffers                           152    0.003    0.006     0.000   0.000  0.009  0.007
Taps and fill                          331814 0.000    0.000     0.000   0.000  0.000  0.000
Total                                  374524 54.179   4.258     1.222   16.000 75.660 75.408
Sign-off ``power_mw``                                                           75.660 75.408
====================================== ====== ======== ========= ======= ====== ====== ======

The clock network line sums the four lines under it. Sign-off's own groups
follow from these: its clock group is the tree and the gates (3.331 mW), its
sequential group the registers with their clock pins (6.990 mW), and its
macro group the memories with their clock pins and allowance (62.990 mW).

Top
---

====================================== ====== ======== ========= ======= ====== ======= ======
Group                                  Cells  Internal Switching Leakage Fixed  1.0     After
====================================== ====== ======== ========= ======= ====== ======= ======
Clock network                          693    9.555    1.175     0.029   0.000  10.760  10.880
Clock tree buffers and inverters       670    0.808    1.174     0.028   0.000  2.010   2.122
Clock gates                            23     0.016    0.002     0.001   0.000  0.019   0.020
Register clock pins                           3.351    0.000     0.000   0.000  3.351   3.359
Memory clock pins                             5.380    0.000     0.000   0.000  5.380   5.380
Memories, other pins                   2      0.001    0.001     0.258   0.000  0.260   0.260
Memory allowance                              0.000    0.000     0.000   5.000  5.000   5.000
Registers, other pins                  10250  0.149    0.136     0.004   0.000  0.289   0.333
Logic from synthesis                   11090  0.073    0.189     0.003   0.000  0.265   0.540
Repair buffers                         11850  0.307    1.129     0.007   0.000  1.443   0.928
Hold buffers                           3489   0.037    0.031     0.000   0.000  0.067   0.206
Port buffers                           3769   0.343    0.660     0.001   0.000  1.004   0.980
Taps and fill                          904253 0.000    0.000     0.000   0.000  0.000   0.000
Nets driven by the partitions                 0.000    0.091     0.000   0.000  0.091   0.086
Top without the slices                 945396 10.464   3.413     0.302   5.000  19.180  19.213
``u_slice0``                           1      54.179   4.258     1.222   16.000 75.660  75.408
``u_slice1``                           1      54.179   4.258     1.222   16.000 75.660  75.408
``u_slice2``                           1      54.179   4.258     1.222   16.000 75.660  75.408
``u_slice3``                           1      54.179   4.258     1.222   16.000 75.660  75.408
Total                                  945400 227.181  20.446    5.192   69.000 321.819 320.844
Sign-off ``power_mw``                                                           321.728 320.759
====================================== ====== ======== ========= ======= ====== ======= ======

The top's own power is 19.180 mW, or 6.0% of the total. Sign-off counts
19.088 mW for it, because it leaves out the 0.091 mW that the slices' outputs
spend switching the top's nets. That is the whole difference of +0.028%
between the groups and the sign-off figure. Of the top's own power, 10.8 mW
is clock network and 5.6 mW the two memories with their allowance. The
repair and port buffers (2.4 mW) draw more than the top's registers and
logic apart from their clock pins (0.6 mW).

Limits of the method
--------------------

The memories' Liberty places their whole dynamic energy on the clock pins,
at a fixed energy for each edge whether the memory is enabled or not. The
memory clock pins (45.7 mW in the slice, 60% of it) are therefore the
memories' access energy at one access per cycle, not clock distribution, and
clock gating of the memory clocks is the only lever on them. The memory
allowance is a fixed figure from the configuration and moves with nothing in
the layout.

The clock pin share relies on the timer weighting a register's output arcs
by the output's own activity, which stays annotated when the clock pin is
stopped. Every share comes out positive and at most the register's
whole internal power. On registers whose data never toggled it is that whole
power, and on 14 of them in the slice and 2 at the top it exceeds it by
rounding, 8 pW at most. The shares are not checked against the Liberty
tables pin by pin.

Each slice at the top carries the slice's own workload run, so the four
slices are equal by construction and do not show differences in traffic
between the channels. Power inside a slice caused by the top's wiring at its
pins is not seen at either level, since the slice's run loads its outputs
with the fixed port loads of its constraints.

Only the typical corner is reported, as in sign-off, and glitches are not
counted. The timer used here agrees with sign-off's instance by instance to
within 3.4 nW in the slice and 8.1 nW at the top, the largest differences
being on clock buffers. Groups other than the clock network go by instance name, so a cell
that a later step renames moves to Logic from synthesis.

Release 1.1
-----------

The slice's workload power fell from 75.660 to 75.408 mW, mostly in its
clock tree (726 cells against 745) and its logic. The top's own power did not
fall: 19.213 mW against 19.180 mW. Its repair buffers draw 0.52 mW less, as
there are 5,008 of them against 11,850, but its logic draws 0.28 mW more,
its hold cells 0.14 mW more and its clock tree 0.11 mW more. Why logic and
hold cells draw more was not traced. The logic group also holds the
scan-enable tree and the cells that timing repair rebuilt, and the synthesized
netlist changed with the slice's view; the hold cells are now mostly HB delay
cells on the host inputs, where release 1.0 had part of its hold delay in
resized port buffers. Both are readings of the netlists, not measured causes. The whole design draws 320.844 mW against
321.819 mW.

Release 1.2
-----------

``make power-groups`` on release 1.2 (commit 3764cf2, make-signoff-7), in
mW. The columns 1.1 are the After columns above. No change of this release
was aimed at power.

====================================== ====== ======= ======= =======
Group                                  Cells  1.1     1.2     Change
====================================== ====== ======= ======= =======
Slice, whole                           42,887 75.408  75.463  +0.055
Top: clock network                     617    10.880  10.904  +0.024
Top: memories with their allowance     2      5.260   5.260   0.000
Top: registers, other pins             10,250 0.333   0.365   +0.032
Top: logic from synthesis              10,817 0.540   0.506   -0.034
Top: repair buffers                    4,806  0.928   0.955   +0.027
Top: hold buffers                      1,575  0.206   0.053   -0.153
Top: port buffers                      3,766  0.980   1.078   +0.098
Top: nets driven by the partitions            0.086   0.132   +0.046
Top without the slices                        19.213  19.254  +0.041
Total                                         320.844 321.107 +0.263
Sign-off ``power_mw``                         320.759 320.975 +0.216
====================================== ====== ======= ======= =======

The slice count is its placed cells, taps and macros aside. The top's own
power stays where release 1.1 left it (19.254 mW, 6.0% of the total); the
fall of its hold buffers' power (-0.153 mW, with 1,575 hold cells against
2,688) is about matched by the rise of its port buffers and of the nets
that the slices drive (+0.144 mW). Why those rose was not traced. The top's own power is the next job.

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


Access duty and register gating, release 1.2
--------------------------------------------

Every memory clock pin and most register banks are clocked in every cycle in
release 1.2. The tables below give, for the sustained workload of the sign-off
power run, how often each of them is actually accessed or loaded, and what
gating by that enable would save. They were written by ``make power-duty``
with ``POWER_SLICE_SIGNOFF``, ``POWER_TOP_SIGNOFF``, ``POWER_SLICE_GROUPS``
and ``POWER_TOP_GROUPS`` pointed at the sign-off and ``power-groups`` folders
of make-signoff-7. The target writes ``build/power/duty/duty.rst`` and
``duty.json``. Powers are in mW at the typical corner, per slice for
``ule_slice`` and for the top's own cells for ``ule_top``.

Memory clock pins
~~~~~~~~~~~~~~~~~

The memories' Liberty charges 1.345 pJ on each rising and each falling edge
of every clock pin, enabled or not. Each clock pin is decided by one enable:
``wclk`` by ``wen_in``, ``rclk`` by ``ren_in`` and ``clk`` by ``ce_in``.

============ ==============================================================
Column       Meaning
============ ==============================================================
Duty         Share of the workload time in which the enable pin is high,
             from the activity of the macro's own enable pin
Rate         Toggle rate of the clock pin over that of the clock port
Pin mW       Clock pin power from ``instances.tsv``
Gated mW     Pin power times duty over rate, the power once the pin is
             gated by its own enable
============ ==============================================================

========= ======================================== ==== ====== ====== ====== ====== ========
Level     Instance                                 Pin  Enable Duty   Rate   Pin mW Gated mW
========= ======================================== ==== ====== ====== ====== ====== ========
ule_slice u_filter.u_ram.u_macro                   clk  ce_in  0.2670 1.0000 2.690  0.718
ule_slice u_hold_buffer.u_ram.gen_slice[0].u_macro rclk ren_in 0.1736 1.0000 2.690  0.467
ule_slice u_hold_buffer.u_ram.gen_slice[0].u_macro wclk wen_in 0.1792 1.0000 2.690  0.482
ule_slice u_hold_buffer.u_ram.gen_slice[1].u_macro rclk ren_in 0.1736 1.0000 2.690  0.467
ule_slice u_hold_buffer.u_ram.gen_slice[1].u_macro wclk wen_in 0.1792 1.0000 2.690  0.482
ule_slice u_hold_buffer.u_ram.gen_slice[2].u_macro rclk ren_in 0.1736 1.0000 2.690  0.467
ule_slice u_hold_buffer.u_ram.gen_slice[2].u_macro wclk wen_in 0.1792 1.0000 2.690  0.482
ule_slice u_hold_buffer.u_ram.gen_slice[3].u_macro rclk ren_in 0.1736 1.0000 2.690  0.467
ule_slice u_hold_buffer.u_ram.gen_slice[3].u_macro wclk wen_in 0.1792 1.0000 2.690  0.482
ule_slice u_stage_buffer.gen_slice[0].u_macro      rclk ren_in 0.0906 1.0000 2.690  0.244
ule_slice u_stage_buffer.gen_slice[0].u_macro      wclk wen_in 0.0906 1.0000 2.690  0.244
ule_slice u_stage_buffer.gen_slice[1].u_macro      rclk ren_in 0.0906 1.0000 2.690  0.244
ule_slice u_stage_buffer.gen_slice[1].u_macro      wclk wen_in 0.0906 1.0000 2.690  0.244
ule_slice u_stage_buffer.gen_slice[2].u_macro      rclk ren_in 0.0906 1.0000 2.690  0.244
ule_slice u_stage_buffer.gen_slice[2].u_macro      wclk wen_in 0.0906 1.0000 2.690  0.244
ule_slice u_stage_buffer.gen_slice[3].u_macro      rclk ren_in 0.0906 1.0000 2.690  0.244
ule_slice u_stage_buffer.gen_slice[3].u_macro      wclk wen_in 0.0906 1.0000 2.690  0.244
ule_slice sum                                                                45.730 6.466
ule_top   u_commit.u_ram.u_macro                   clk  ce_in  0.0089 1.0000 2.690  0.024
ule_top   u_table.u_ram.u_macro                    clk  ce_in  0.6046 1.0000 2.690  1.626
ule_top   sum                                                                5.380  1.650
========= ======================================== ==== ====== ====== ====== ====== ========

``instances.tsv`` holds one clock pin power for each memory. It is split
over the instance's clock pins in proportion to each pin's Liberty energy
times its toggle rate, which gives exactly half to each pin of a register
file in release 1.2. The script checks that the instance's figure equals the
Liberty energy times the toggle rates within 2% before it splits it.

The duty is a share of time, while the memory samples its enable once a
cycle. The activity comes from a zero-delay simulation, in which a net
changes only at the rising clock edge or at the falling edge where the bench
drives its inputs. A net that changes at only one of them is high for whole
cycles, but one that changes at both can gain or lose half a cycle at a time.
The agreement was therefore measured by a second RTL run of the same test
that counted each memory's enable at every rising edge of its clock. The
counts match the activity's duty within 0.54 cycles on every pin (``ce_in``
of ``u_filter.u_ram.u_macro``: 11,206 of 41,967 cycles against a duty of
0.267007, and ``ce_in`` of ``u_table.u_ram.u_macro``: 22,193 of 36,709
against 0.604551), and within the rounding of the activity file on the
others. That run was a one-off check and is not part of the target.

Gating every memory clock by its own enable would take the slice's memory
clock pins from 45.730 to 6.466 mW and the top's from 5.380 to 1.650 mW.
Over the whole design (four slices and the top) that is 188.300 against
27.514 mW, a saving of 160.8 mW out of 321.1 mW. The gates' own power,
about 0.8 uW each, and any change in the clock tree are not counted.

Registers by unit
~~~~~~~~~~~~~~~~~

A unit is the first level of hierarchy in the instance name, and
``(level)`` holds the registers at the level's own scope. A register counts
as gated when the clock net of its clock pin, traced back through buffers
and inverters, is driven by a clock gate. Counts exclude the gates
themselves, and power is the register clock pin power of ``instances.tsv``.
In the slice, 5,010 of 11,790 registers are ungated and draw 6.048 of the
6.336 mW of register clock pin power. At the top, 1,988 of 10,250 draw 2.295
of 3.368 mW. The trace agrees with the activity. Every ungated register's
clock pin toggles at the full rate of ``clk``, apart from the 85 on
``pclk`` at the top, and no gated one does.

========= ============== ===== ======== ======= ==========
Level     Unit           Gated Gated mW Ungated Ungated mW
========= ============== ===== ======== ======= ==========
ule_slice (level)        0     0.000    126     0.155
ule_slice u_arbiter      0     0.000    297     0.361
ule_slice u_commit       0     0.000    359     0.416
ule_slice u_control      0     0.000    366     0.447
ule_slice u_filter       0     0.000    54      0.064
ule_slice u_formatter    0     0.000    215     0.261
ule_slice u_hold_buffer  2304  0.092    33      0.039
ule_slice u_input        2572  0.119    658     0.768
ule_slice u_issue_queue  0     0.000    466     0.545
ule_slice u_port         0     0.000    1360    1.584
ule_slice u_response     512   0.028    378     0.586
ule_slice u_ring         0     0.000    443     0.519
ule_slice u_scoreboard   1136  0.008    144     0.171
ule_slice u_stage_buffer 256   0.041    1       0.001
ule_slice u_wait_buffer  0     0.000    110     0.131
ule_slice sum            6780  0.288    5010    6.048
ule_top   u_apb          0     0.000    83      0.010
ule_top   u_commit       0     0.000    727     0.857
ule_top   u_decide       1252  0.345    50      0.061
ule_top   u_egress       5142  0.097    400     0.490
ule_top   u_ingress      1252  0.460    7       0.009
ule_top   u_regs         0     0.000    570     0.688
ule_top   u_reset        0     0.000    11      0.011
ule_top   u_spine        616   0.170    56      0.068
ule_top   u_table        0     0.000    84      0.100
ule_top   sum            8262  1.073    1988    2.295
========= ============== ===== ======== ======= ==========

Ungated banks
~~~~~~~~~~~~~

A bank holds the ungated flops of one RTL register. The last index of a flop
name is its bit, and every other index, in the name or in a generate scope,
selects a row. Banks of 32 or more bits in a row are listed. The duty is the
share of cycles in which a row's load enable is asserted, averaged over the
rows, and the saving assumes one clock gate for each row:
pin power x (1 - duty) - rows x gate power. The gate power is the mean of the
existing gates in ``instances.tsv`` (0.710 uW in the slice, 0.818 uW at the
top). Banks marked ``idle`` load in fewer than half of the cycles.

========= =========================== ==== ==== ====== ====== ========= ====
Level     Bank                        Rows Bits Duty   Pin mW Saving mW Flag
========= =========================== ==== ==== ====== ====== ========= ====
ule_slice ring_base                   1    41   0.9969 0.050  -0.001
ule_slice ring_size                   1    32   0.9969 0.039  -0.001
ule_slice ring_tail                   1    32   0.9969 0.039  -0.001
ule_slice u_arbiter.beat_line         1    40   0.3743 0.048  0.029     idle
ule_slice u_arbiter.beat_offset       1    32   0.3743 0.039  0.023     idle
ule_slice u_arbiter.beat_sequence     1    32   0.3743 0.038  0.023     idle
ule_slice u_arbiter.more_line         1    40   0.8226 0.049  0.008
ule_slice u_arbiter.more_offset       1    32   0.8226 0.039  0.006
ule_slice u_arbiter.more_sequence     1    32   0.8226 0.039  0.006
ule_slice u_commit.tag_busy           1    64   0.1767 0.075  0.061     idle
ule_slice u_control.failed            1    256  0.0078 0.309  0.306     idle
ule_slice u_formatter.crc             1    32   0.0906 0.037  0.033     idle
ule_slice u_formatter.out_addr        1    41   0.3743 0.049  0.030     idle
ule_slice u_formatter.out_line        1    40   0.3743 0.048  0.029     idle
ule_slice u_formatter.out_sequence    1    32   0.3743 0.038  0.023     idle
ule_slice u_formatter.out_strb        1    32   0.3743 0.040  0.024     idle
ule_slice u_hold_buffer.busy          1    32   0.1795 0.038  0.030     idle
ule_slice u_input.in_fields           1    643  1.0000 0.748  -0.001
ule_slice u_issue_queue.fields[*]     8    456  0.0127 0.531  0.518     idle
ule_slice u_port.control[*]           4    200  0.0967 0.235  0.209     idle
ule_slice u_port.payload[*]           4    1152 0.0936 1.336  1.208     idle
ule_slice u_response.error_addr_held  1    40   0.0000 0.048  0.048     idle
ule_slice u_response.read_data        1    256  1.0000 0.423  -0.001
ule_slice u_ring.free                 1    32   0.9969 0.037  -0.001
ule_slice u_ring.head                 1    32   0.0532 0.039  0.036     idle
ule_slice u_ring.marker_next          1    32   0.9969 0.037  -0.001
ule_slice u_ring.record_next          1    32   0.9969 0.037  -0.001
ule_slice u_ring.record_offset        1    32   0.9969 0.037  -0.001
ule_slice u_ring.sequence_number      1    32   0.0532 0.038  0.035     idle
ule_slice u_ring.sts_ring_head        1    32   0.9969 0.037  -0.001
ule_slice u_wait_buffer.entry_addr[*] 2    80   0.0001 0.096  0.094     idle
ule_top   u_apb.access_wdata          1    32   0.0216 0.004  0.003     idle
ule_top   u_apb.apb_prdata            1    32   0.0262 0.004  0.003     idle
ule_top   u_commit.own_tag            1    32   0.0045 0.036  0.035     idle
ule_top   u_commit.tag_pending_value  1    32   1.0000 0.038  -0.001
ule_top   u_commit.tag_read           1    32   1.0000 0.039  -0.001
ule_top   u_egress.out_select         1    65   0.0467 0.099  0.094     idle
ule_top   u_egress.own_data[*]        4    176  0.5000 0.204  0.099
ule_top   u_regs.cfg_ring_size        4    128  0.0042 0.155  0.151     idle
ule_top   u_regs.cfg_ring_tail        4    128  0.0042 0.155  0.151     idle
ule_top   u_regs.read_data            1    32   0.0063 0.039  0.038     idle
ule_top   u_regs.ring_base_lo[*]      4    128  0.0042 0.155  0.151     idle
ule_top   u_regs.wdata                1    32   0.0022 0.039  0.038     idle
========= =========================== ==== ==== ====== ====== ========= ====

The duty comes from the line coverage of the RTL workload run that sign-off
itself makes (``coverage/line0/test=workload.dat``), with the same seed and
plusargs as the activity run. The script checks that the two runs have the
same plusargs, so a window given to either run would show. Each assignment
to the register inside an ``always_ff`` block is found in the RTL, the
count of the innermost branch that holds it is read, and these counts are
added and divided by the count of the block itself. Sign-off's run counts
over the whole simulation, reset included (131 of 41,967 cycles in the
slice), as the activity run does. The APB registers of the top are counted
against ``pclk`` cycles.

The method was checked on ``u_port.payload`` by the same counting run as the
memories. It counted 15,710 row loads in 41,967 cycles, never more than one
row in a cycle, which is the 15,710 of the coverage and gives the mean row
duty of 0.0936 over four rows.

In the slice, the 18 idle banks would save 2.762 mW of 4.693 mW of bank
clock pin power. At the top, 9 idle banks would save 0.662 mW. Most of the
slice's figure is ``u_port.payload`` (1.208 mW), ``u_issue_queue.fields``
(0.518 mW), ``u_control.failed`` (0.306 mW) and ``u_port.control``
(0.209 mW). Ungated registers outside the listed banks, in rows of fewer than 32 bits,
draw 1.355 mW in the slice and 1.330 mW at the top, and their duty was not
measured. Banks with a duty of 1.0, such as ``u_input.in_fields`` and
``u_response.read_data``, are loaded in every cycle by their RTL. A gate
would first need a new enable, and the figures give no saving for them.

Check of a gated build
~~~~~~~~~~~~~~~~~~~~~~

``make power-duty-gated`` takes the same folders. For each memory clock pin,
it traces the pin's net back through buffers and inverters to the clock gate
that drives it, if any, and compares the pin's toggle rate with its enable's
duty. It fails if they differ by more than 5% of the duty (at least 0.005),
or if more pins lie on nets without workload activity than sign-off's
``power/unannotated.txt`` lists. On release 1.2 it finds no gate and fails
on all 19 pins, as expected, for example::

    ule_top   u_table.u_ram.u_macro.clk                     none 0.6046 1.0000 no
    ule_slice: pins on nets without workload activity 0, in sign-off's power run 0

The trace was tried on a copy of release 1.2's slice inputs in which the
filter memory's clock pin was moved onto the output net of
``u_response.u_rsp_gate.u_cell``, with its activity and clock pin power set
to those of a pin gated by ``ce_in``. The check named that gate for the pin,
found rate and duty equal (0.2670) and failed only on the other 18 pins.

Checks of the script
~~~~~~~~~~~~~~~~~~~~

Both targets fail on a missing input file, a memory clock or enable pin
without activity, a line of the activity or of ``instances.tsv`` that can't
be read, and a clock pin power that the Liberty energy does not explain.
``make power-duty`` also fails on a coverage line that can't be read, on an
assignment that no coverage point holds, and on a coverage run whose
plusargs differ from the activity run's. Each of the following was seen to
fail once on release 1.2's inputs with one change:

========================================= ===================================================
Input changed                             Message (paths shortened)
========================================= ===================================================
Activity run log of the slice removed     ``missing input .../activity/run.log``
Activity of one memory enable removed     ``memory pin u_stage_buffer.gen_slice[2].u_macro``
                                          ``.ren_in has no workload activity``
Line 5 of the slice's activity cut short  ``activity.tcl:5: line not understood``
A clock pin power set to ``n/a``          ``instances.tsv:100: line not understood``
Seed of the activity run changed to 2     ``ule_slice: the RTL coverage run and the activity``
                                          ``run differ in their plusargs``
Count of coverage line 20 removed         ``test=workload.dat:20: line not understood``
A flop clock pin's activity removed       ``pins on nets without workload activity 1, in``
                                          ``sign-off's power run 0``
========================================= ===================================================

The last case was run with ``--gated``, the others without.

Limits
~~~~~~

Coverage counts add over the generate copies of a scope and over module
instances that the simulator merges, so the duty of a bank with several rows
is their mean. Whether the rows differ is not known, and a row that is
loaded more often than the mean saves less. Where a register is assigned
both by default and again in a nested branch, the counts would add twice.
No bank listed here is assigned that way, and the script fails on a duty
above 1. Two vectors are loaded bit by bit in a loop (``u_commit.tag_busy``
and ``u_hold_buffer.busy``). Their duty is the number of bit loads per cycle,
which can only overstate the share of cycles in which any bit is loaded, so
their saving is a lower bound. The saving leaves out the enable logic that a
gate needs and the clock tree behind it, and it assumes that a gated flop
draws no clock pin power while its gate is closed. Only the typical corner
and the sustained workload are covered. The RTL is read from the working
tree and must be the one that the sign-off run covered. The script checks
only that each always_ff block it uses has a coverage count at its line.

Release 1.3 runs
----------------

``make power-groups`` and ``make power-duty-gated`` on make-signoff-11
(commit 7ec3e07), the release run of release 1.3, and on make-signoff-9
(commit 0566893), its first release run, which failed ``cell-count``
(``runs/release-1.3.rst``). In mW.

====================================== ======= ======= ======= =======
Group                                  1.2     Run 9   Run 11  Change
====================================== ======= ======= ======= =======
Slice: memory clock pins               45.730  6.466   6.466   -39.264
Slice: clock tree and gates            3.086   3.040   3.202   +0.116
Slice: register clock pins             6.336   6.333   6.336   0.000
Slice: hold buffers                    0.418   0.319   0.440   +0.022
Slice, whole                           75.463  36.053  36.262  -39.201
Top: memory clock pins                 5.380   0.537   0.537   -4.843
Top: clock tree and gates              2.157   2.010   1.916   -0.241
Top: hold buffers                      0.053   0.293   0.064   +0.011
Top without the slices                 19.254  14.508  14.176  -5.078
Total                                  321.107 158.719 159.226 -161.881
Sign-off ``power_mw``                  320.975 158.604 159.113 -161.862
====================================== ======= ======= ======= =======

The change is run 11 against release 1.2. In both runs every memory clock
pin toggles at its enable's duty (``make power-duty-gated``: 19 of 19 agree,
the slice's duties as in release 1.2 and the table's 0.1907 where it was
0.6046), and no pin at either level is without workload activity. The
slice's memory clock pins draw exactly the planned 6.466 mW and the top's
0.537 mW. In run 11, with the slice's memory gates on the tree during its
build and the slice's hold reserve on the DRAM inputs, each slice's hold
buffers draw 0.12 mW more than in run 9, and the top's hold buffers 0.23 mW
and its clock tree 0.09 mW less.

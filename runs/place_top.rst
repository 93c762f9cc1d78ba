Top-level placement runs
========================

These runs take ``ule_top`` from its synthesized netlist through
floorplan, scan swap, global placement, scan stitching and placement, with
the four slices as hardened blocks read from the slice's abstract and its
slow-corner timing view. Timing is the slow corner in the ``func`` mode with
ideal clocks, the 5% derates of the constraints, 10% on the memories and, in
the flow only, 10% on scan flops and clock gates. The slices' timing rests on
a view written from the placed slice, so every figure here is an estimate.

Outline
-------

The slice's routed abstract measures 148.608 x 149.04 um. The die holds two
slices side by side with a 4.32 um channel, which gives a width of
2 x 148.608 + 4.32 = 301.536 um. A band of 16 rows (4.32 um) lies between
each slice's DRAM edge and the die edge, and the top's DRAM pins, placed
straight across from the slice pins on the same layer, reach them through a
buffer in that band. The height is 2 x (149.04 + 4.32) + 108.0 = 414.72 um
for a spine of 108 um (400 rows). The die is 125,053 um2, and the core is
the whole die. Block and memory origins lie on a 0.432 x 2.16 um grid, which
keeps sites, rows and the M3 to M6 tracks of the slice pins aligned.

Rows exist in the spine and in the two bands (35,171 um2 of rows). Placed
cells take 5,680 um2 and the two memories 1,155 um2, 19.4% of the rows. The
spine is set by wiring, not by area. Runs 1 to 5 below had no bands: the
DRAM edges stood 1.08 um from the die edge, with no room for a buffer.

The west edge carries the 1,154 host, clock and reset pins on every other
track of M4 and M6 clear of the M6 straps: 1,756 places in the spine's
height less 2.16 um at each end, so 66% are used. The east edge carries the
165 APB, test and scan pins.

The transaction table stands 25.92 um from the west edge with its pins
facing the ingress, and the completion tags stand beside it facing east
toward the commit sequencer, both centred in the spine's height. A 1.08 um
halo is cut from the rows around them, and a soft blockage of 4.32 um along
each pin edge keeps room for hold buffers. The top's grid has rails on M1
and M2, straps on M5 and M6 in the spine, and M7 to M9 over the whole die.
The M7 straps drop onto the slices' M6 pins with a cut pitch of 0.078 um, and
M8 to M9 vias use 0.114 um. ``check_power_grid`` finds both nets connected.

Scan
----

9,646 flops were swapped for ``SDFH`` cells. The four reset synchronizer
flops stay out of the chains. After the first global placement the top's
chains were stitched by location into seven ``clk`` chains of 1,366 or 1,367
flops and one ``pclk`` chain of 83. Each chain serves a band of the spine
and starts and ends on the east edge. Every synchronizer's first stage is
followed in its chain by its own second stage. A trace from each
``scan_in`` port through the placed netlist (buffers included) reached the
matching ``scan_out`` port on every chain. ``scan_en`` drives 9,672 loads
through 584 buffers in three levels, with eight buffers on the port.

Runs
----

=== ========================== ===== ======= ======= ========= ==============
Run Slice view                 Spine WNS     TNS     Overflow  Outcome
=== ========================== ===== ======= ======= ========= ==============
1   stand-in, 132 um           99.36 +39.0   0       not run   flow works
2   written from placed slice  99.36 +25.4   0       20 edges  as run 3
3   slice flow's own view      99.36 +31.9   0       54 edges  spine raised
4   slice flow's own view      108.0 +29.8   0       7 edges   adopted
5   slice flow's own view      108.0 +31.3   0       22 edges  final
6   routed slice, layout 4     108.0 +71.4   0       not run   bands, port
                                                               buffers
=== ========================== ===== ======= ======= ========= ==============

Run 6 buffers every port before the repairs: 1,815 input and 1,954 output
buffers, of which the 2,456 of the DRAM ports stand in the bands. The test
inputs lose their case analysis while ``buffer_ports`` runs, since it passes
over inputs that are held. Its worst paths run from ``u_egress.out_select``
to ``host_rsp_data``, as the response now comes from a buffer register.

WNS and TNS are in ps after placement. The overflow comes from a trial global
route of the placed design (M2 to M7, layer adjustment 0.25), which is not
part of the flow. With the 99.36 um spine the overflow sat in a band 5 to
15 um below the north slices' spine edge, between x = 70 and 130 um, where
the request broadcast turns into ``u_slice0``'s pins. A 108 um spine gave that
band more horizontal tracks. Runs 4 and 5 ran the same scripts on the same
inputs, so their difference shows how far a result varies between runs. Slack at the trial global
route of run 5 was +39.2 ps.

Worst paths at SS, run 5
-------------------------

======== ======================================== ==================================================
Slack ps Start                                    End
======== ======================================== ==================================================
31.25    ``host_rsp_ready``                        ``u_egress.own_count[2]``
35.05    ``host_rsp_ready``                        ``u_egress.own_count[1]``
36.26    ``u_egress.host_rsp_tid[1]``              ``host_rsp_tid[1]``
36.68    ``host_rsp_ready``                        ``u_egress.own_count[0]``
39.45    ``u_egress.host_rsp_tid[0]``              ``host_rsp_tid[0]``
39.70    ``host_rsp_ready``                        ``u_egress.own_read[1]``
48.11    ``host_rsp_ready``                        ``u_egress.host_rsp_kind[0]``
51.46    ``host_req_valid``                        ``u_ingress.host_req_ready``
======== ======================================== ==================================================

Every path within 60 ps of the limit starts or ends at a host pin, which has
650 ps of the cycle outside the block. ``host_rsp_ready`` fans out through
logic to the egress counters and response registers, which is the longest
logic behind any input. The response TID and kind registers also drive their
own hold logic, which loads them beside the output pin.

Failures
--------

The first placement stopped in ``check_placement`` (DPL-0033): the tap and
end cells beside the memories lay under the partial blockages kept for hold
buffers. Those blockages became soft, so the placer leaves the strips free
and the legalizer and hold repair may use them.

The first stitching stopped because timing-driven global placement had
buffered ``scan_en`` with inverters. The net is now kept untouched during
global placement, and stitching builds its tree and removes any buffers found
on the net.

Early sign-off
--------------

An early sign-off run on the placed DEF of run 5 (ideal clocks, no
parasitics) passed lock, placement (taps, all 27,111 cells), exceptions and
sdc, and left constrained open:

.. code-block:: text

   OPEN  constrained  17 of 19 items passed
         fail endpoints/func: 4 endpoints are unconstrained: dram0_req_tag[7], ...
         note: timed by set_max_delay alone, with no port budget: apb_presetn, rst_n, scan_in[39], scan_out[39]

The four ``dram*_req_tag[7]`` outputs are tied to 0 inside the slice, so its
view gives them no arc. ``scan_in[39]`` and ``scan_out[39]`` belong to the
``pclk`` chain but have their port delays on ``clk``.

Open items
----------

The slices' ``scan_out[6]`` pins break the 320 ps slew limit at the top
(463, 397 and 382 ps on slices 1, 2 and 0). The slice's view gives these
outputs 30 fF of pin capacitance and 260 ps of transition at its smallest
load, so the top's buffer cannot mend them, and the chain end needs a driver
beside its pin inside the slice.

Not yet run at this level: hold at the fast corner, the ``shift`` mode, the
clock tree, routing, equivalence of the placed netlist and every sign-off
check.

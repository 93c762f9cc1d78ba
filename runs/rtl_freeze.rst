RTL freeze
==========

The RTL of both levels is frozen at commit d2c0c02, whose only RTL change
built the reset synchronizers' ``test_mode`` bypass from library cells so
that the crossings check passes. The slice's RTL has not changed since its
fourth layout (commit 32284c2). From the freeze on, an RTL change needs a
reason from a sign-off report, a review finding or a failing test, and the
commit that makes it names that reason. The benches may still grow.

Coverage of lines and branches runs in CI with the benches from the freeze
on (``make test``, through the sign-off command's coverage check).

Changes after the freeze
------------------------

================= =============================================================
Module            Change and reason
================= =============================================================
ule_slice_port    The DRAM request queue keeps each entry where it was written
                  and reads the head through a registered read pointer, where
                  it used to shift every entry towards the port. The reason is
                  the sign-off timing report of release 1.1 (setup at SS, func):
                  the worst paths across the slice's edge start at
                  ``dram*_req_ready`` and end in ``u_port``, +3.3 ps at the top
                  (``dram2_req_ready`` into ``u_slice2``) and +1.7 ps in flat
                  timing (to ``u_port.reserved[2]``, ten cells, with the load
                  enables of the entries at +29.2 ps). The paths, the proof
                  that the ports behave the same in every cycle and the bench
                  results are in the run record DRAM port queue. After the
                  change the ready input reaches six flops; in release 1.2
                  (make-signoff-7) no path from it is among the ten worst
                  endpoints of the top or of flat timing in the worst-path
                  tables (from +45.1 and +43.5 ps), and in the
                  development build port-1 its worst path was +130.8 ps at
                  the top's sign-off and +127.2 ps flat.
================= =============================================================

Outlines
--------

The slice's outline comes from its synthesized netlist at the planned
utilization of 53% (``runs/place_slice.rst``, Outline). The core is the
slice's placement area inside a 2.16 um margin that holds the pins. The
top's outline follows from two slices side by side with a 4.32 um channel,
a 108 um spine and a band of 4.32 um at each DRAM edge
(``runs/place_top.rst``, Outline). Its core is the whole die, with rows in
the spine and the two bands only.

========= ========= ========== =========== ========== =========== ==========
Level     Die width Die height Die area    Core width Core height Core area
          (um)      (um)       (um2)       (um)       (um)        (um2)
========= ========= ========== =========== ========== =========== ==========
ule_slice 148.608   149.04     22,148.5    144.288    144.72      20,881.4
ule_top   301.536   414.72     125,053.0   301.536    414.72      125,053.0
========= ========= ========== =========== ========== =========== ==========

The slice's core holds 11,018 um2 of cells and macros at the end of its
layout by the estimate of the outline, 52.8%. Its routed layout 4 stands at
54.4%. The top's rows cover 35,171 um2, of which placed cells take 19.4%
before the tree.

Slice mutant survivors
======================

The slice's mutant check on commit 7b802bf (``signoff run
signoff/ule_slice.toml -j 4 --only lock,design,bench,mutants``) catches 24
of 30 drawn mutants and 19 of 20 in control logic. Each survivor was read
against the interface specification for a behaviour at the slice's ports
that it breaks, so that a test of that behaviour could be added to the
slice bench. None breaks one, and no test was added.

::

   PASS  bench        14 of 14 items passed, 62 s
   OPEN  mutants      1 of 2 items passed, 293 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivor 97 (control): rtl/ule_hold_buffer.sv:77: 'free_index == 5'(s)' stuck at 0, ...

Survivors
---------

Hold slots are taken lowest first. At 16 scoreboard entries no more than 26
slots are busy at once: one for each entry, one for each of the eight issue
queue places holding a repeat store, one for a data write cut between its
beats by ``dram_req_ready`` and one for the write at the input. Slots 26 to
31 are therefore never allocated, and the highest slot ever taken is 25.

======= ================================== =================================================
Mutant  Site and change                    Effect at the ports
======= ================================== =================================================
3       ``ule_hold_buffer.sv:78``, merges  None. Slot 28 is never allocated.
        into slot 28 keep no strobes
8       ``ule_slice_response.sv:230``,     When tag 1's read is answered before tag 0's, the
        host read tag 1 is freed on tag    next read takes tag 2 where the design takes tag
        0's answer and not on its own      1. Two egress credits allow two reads, so every
                                           outstanding tag stays unique. The interface
                                           leaves the tag's value to the slice
                                           (Interface specification, DRAM-controller port).
11      ``ule_icg.sv:8``, the test enable  None. The write clock of one width slice runs in
        of a register file's write-clock   every cycle, and the memory still writes only with
        gate inverted                      its own write enable. The sign-off sets such a
                                           change aside only for memories with a kit RAM's
                                           pin names.
21      ``ule_hold_buffer.sv:63``, slot 22 None. The slot stays busy after a refusal or a
        is not freed when released at the  merge frees it at the input, and the other 31
        input                              slots cover the 26 that can be busy.
27      ``ule_hold_buffer.sv:101``, a new  Only data-write bytes whose strobe is 0 differ.
        slot's full write takes the byte   A data write carries the line's strobes
        mask                               (Interface specification, DRAM-controller port),
                                           and no value is given for unstrobed bytes.
28      ``ule_hold_buffer.sv:45``, the     None. All 32 slots are never busy at once.
        free flag never falls
97      ``ule_hold_buffer.sv:77``, slot 26 None. Slot 26 is never allocated. The control
        keeps no strobes at allocation     draw passes with it (19 of 20).
======= ================================== =================================================

Probe of the ports
------------------

Each mutation was made by hand in a copy of the RTL, built with the
assertions off as the check builds its mutants, and the 11 bench runs
(seed 1) were repeated with every slice output recorded in every cycle. The
records were compared with those of the unmodified RTL, 301,406 cycles in
all. A probe of the unmodified RTL over the same runs read a peak of 26 busy
hold slots (backpressure run), slot 25 as the highest taken, and at most two
host read tags busy, with tags 2 and 3 never taken.

======= =========== ================================ ===================================
Mutant  Runs passed Cycles with any output different After unstrobed bytes and host read
                                                     tags are left out
======= =========== ================================ ===================================
3       11 of 11    0                                0
8       11 of 11    3,199 in 7 runs                  0
11      11 of 11    0                                0
21      11 of 11    0                                0
27      11 of 11    69,675 in 11 runs                0
28      11 of 11    0                                0
97      11 of 11    0                                0
======= =========== ================================ ===================================

Not checked
-----------

No proof covers the six. The 26-slot bound is reasoned from the RTL, and
the probe covers only the bench's own stimulus at one seed. The mutated
copies and the output record are not kept in the repository. A bench built
at ``ULE_SB_ENTRIES=32`` still cannot count for the check (Closure runs,
Mutants of the slice).

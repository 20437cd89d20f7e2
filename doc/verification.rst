BANNU-GPM verification
======================

The top-level testbench ``tb/tb_bannu_gpm.sv`` drives ``bannu_gpm`` as the
decoder would and compares every prediction and motion beat with the
reference model in ``model/``. The model writes the expected outputs of
each test case into ``tests/cases/``, and the bench reads them. You run
the bench through ``signoff run signoff/bannu_gpm.toml --only bench`` or
with ``make bench``.

Test pictures
-------------

Reference pictures and the reconstructed picture are functions of the
sample position, so the bench answers any window or template request
without a file and the model computes the same samples. All arithmetic is
on 32-bit unsigned words, wrapping.

::

    hash(v):  h = v * 0x9E3779B1
              h = h ^ (h >> 16)
              h = h * 0x85EBCA6B
              h = h ^ (h >> 13)
              h = h * 0xC2B2AE35
              h = h ^ (h >> 16)
    key(x, y) = (x & 0xFFFF) | ((y & 0xFFFF) << 16)
    H(x, y)   = hash(key(x, y)) >> 22                        ten bits
    R(r, x, y) = H(x + 7r, y - 3r)                           reference r
    T(x, y)   = H(x + 5, y - 3) ^ (hash(key(x, y) ^ 0x5A5A5A5A) & 7)

The reconstructed picture T matches reference r best at an integer
displacement of (5 - 7r, -3 + 3r) samples. The pictures are noise, so the
cost has a sharp minimum there and no slope around it: a merge vector
within the search range of that displacement finds it only when a round
lands on it. The case generator therefore tries merge vectors until every
edge of the range is reached by some unit.

Each unit has its own picture, named by its line in ``picture.hex``
(0 for the noise above). The other pictures replace H and keep R and T as
above.

::

    fold(v)  = v & 255 when (v & 255) < 128, else 255 - (v & 255)
    S(x, y)  = fold(x) + 7 * fold(y)                         picture 1, ramp
    Lx(x, y) = 1023 when (x & 63) == 0, else 0               picture 2, column lines
    Ly(x, y) = 1023 when (y & 63) == 0, else 0               picture 3, row lines

The ramp rises by 7 a row and by 1 a column between folds every 128
samples, so the cost falls steadily towards the match. A search then walks
in y to the edge of its range when the match lies past it. Its last
rounds compare candidates of similar cost, so a wrong template or window
word is far more likely to change the refined vector than on noise.

The line pictures put a single bright column or row into a window, so a
prediction sample near it is the product of one filter tap and 1,023.
They serve the filter coefficient units of the ``directed`` case.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` written by
``model/gen_cases.py``, read with ``$readmemh``. You rewrite every folder by
running ``python3 model/gen_cases.py``, which is deterministic and prints the
coverage of each case. The same figures are kept in
``tests/cases/summary.txt``.

=================  ========================================================
File               Lines
=================  ========================================================
``info.hex``       3 lines of 32 bits: commands, prediction beats, motion
                   beats (the ``mask`` case adds a 4th line, K)
``picture.hex``    one picture code of 32 bits a line, for each unit in
                   command order
``table.hex``      1,024 line entries of 32 bits, entry 16m + k on line
                   16m + k, loaded before the first command
``cmd.hex``        one 128-bit command a line
``pred.hex``       one expected 64-bit prediction beat a line, all units in
                   order, with ``pred_last`` as bit 64 (17 hex digits)
``mv.hex``         one expected 64-bit motion beat a line, ``mv_last`` as
                   bit 64
``ref_req.hex``    one expected 64-bit window request a line, partition 0
                   and then partition 1 of each unit, in command order
``tpl_req.hex``    one expected 32-bit template request a line, for each
                   unit with a side available, in command order
``table_new.hex``  ``mask`` case only: 512 entries of 32 bits for entries
                   512 to 1,023 (modes 32 to 63) after the table update
=================  ========================================================

The cases are:

============  ==============================================================
Case          Content
============  ==============================================================
``directed``  42 units: every shape at least twice, every blend index 0 to
              7, all four availability combinations, modes spread over 0 to
              63, merge vector phases 0 to 15 on both axes, random reserved
              command bits in four units, eight units whose search ends
              at hx = -16, hx = +16, hy = -16 or hy = +16 (each edge once in
              each partition), and last the two filter coefficient units
              on the line pictures (see `Filter coefficients`_)
``random_a``  40 random units, small shapes more likely
``random_b``  as ``random_a`` with another seed
``workload``  48 adjacent 16 x 16 units with both templates, merge vectors
              chosen for the most window words read a round, for the
              throughput figures and the activity for power
``big``       six 64 x 64 units, one 64 x 8 and one 8 x 64
``one_side``  24 units: 16 whose search ends on an edge of its range with
              only one template side (each edge in each partition, left
              only and then above only, 8 to 64 samples on each axis), and
              8 units 64 samples wide or tall with the left template
``ramp``      26 units on the ramp picture, 8 shapes from 8 x 8 to
              64 x 64, a third of them with the left template only.
              Units 0 to 15 have the match 9 to 14 rows past the top or
              bottom edge of the search range, units 16 to 23 within 14
              samples on both axes. Units 24 and 25 are 8 x 64 with the
              left template only, chosen so that clearing bit 3 of
              template sample (x - 1, y + 62) moves a refined vector
``mask``      24 units with a table update during traffic. Units 0 to K - 1
              (K = 12) use modes 0 to 31 only. Units K to 23 use modes 32
              to 63, and their expected outputs use ``table_new.hex``. You
              must finish the update before unit K's command is offered.
``power_up``  one 8 x 8 unit with the left template only and mode 16, whose
              split line gives both partitions template samples. No bench
              run reads it. The power-up harness does (see `Power-up`_).
============  ==============================================================

Search time registers
---------------------

The ``workload`` run also checks SEARCH_MAX against the exact cycle in
which each search ends, because a search that ends in the first cycle of
a clear must stay counted. While commands wait, the queue of four units is
full, and ``cmd_ready`` rises only in the cycle after the search takes a
unit. The search of that unit ends SEARCH_LAST cycles after the rise. For
units 1 to 43 the bench aims a SEARCH_MAX write so that its response
(``axi_bvalid``) rises where the search is expected to end. It then reads
SEARCH_LAST and SEARCH_MAX before the next search ends. SEARCH_MAX must
hold the search time if the response rose in or before the cycle the
search ended, and zero otherwise. The run fails unless at least one clear
falls in the cycle a search ends. At the current RTL, 43 clears are
judged and 4 of them fall in that cycle.

The clears leave SEARCH_MAX with the last units only, so the figure
``cu16_search_cycles`` is the larger of SEARCH_MAX at the end and every
SEARCH_LAST reading.

Filter coefficients
-------------------

The model's filter table is checked row by row against the luma
interpolation filter coefficients fL[p] of the Versatile Video Coding
standard (ITU-T H.266, section 8.5.6.3.2, luma sample interpolation
filtering process), which ``model/test_model.py`` types in on their own.
You run that check, with the other model checks, by ``make model``.

The last two units of the ``directed`` case carry the table to the RTL.
Both are 8 x 8 units without a template, so both offsets stay 0.
Partition 0's window holds no line, so P0 is 0 everywhere, and partition
1's window holds one line of 1,023 at window column or row 10. The line
entry gives w1 = 32 at the samples in the table.

=====  ============  ====  ==================  ====================  ======
Unit   Picture       Mode  Merge vectors       Samples               Output
=====  ============  ====  ==================  ====================  ======
40     column lines  32    (256, 0), (10, 0)   (0, y), y = 0 to 7    64
41     row lines     48    (0, 256), (0, 10)   (x, 0), x = 0 to 7    64
=====  ============  ====  ==================  ====================  ======

For unit 40 the vertical pass at phase 0 gives
``v = (64 * 1023) >>> 2 = 16368`` at window column 10 and 0 elsewhere.
Sample (0, y) takes window columns 9 to 16, so only tap 1 of phase 10
meets the line: ``P1 = (4 * 16368) >>> 6 = 1023`` and
``out = (32 * 1023 + 256) >>> 9 = 64``. For unit 41 the vertical pass at
phase 10 gives ``v = (4 * 1023) >>> 2 = 1023``, which phase 0 keeps, so
P1 and the output are again 1,023 and 64. Every other sample of both units is 0, because the sample beside
the line takes tap 0 (-1) and is clipped.

Both checks fail on the RTL and model before commit f4971ff, as the run
record of run J shows.

Power-up
--------

``tb/tb_power_up.sv`` checks that the search starts from any power-up
state. It instantiates the top-level testbench unchanged and runs it on
the ``power_up`` case (``+test=directed +case=power_up
+reset_cycles=8``), so both resets are low
from time 0 for exactly their minimum (8 ``clk`` and 4 ``axi_clk``
cycles). The testbench then loads the tables, sets CONTROL.ENABLE, offers
the unit and answers every window and template request at once. The
harness fails unless the last prediction beat and the last motion beat
leave within 500 cycles of the command. On a hang it reads STATUS and
SEARCH_LAST and stops.

Two kinds of run are made from one Verilator build
(``--x-initial unique``):

* The deposit run writes 0 and 2 into the sequencer's read counts
  ``u_search.u_seq.reads_above_reads`` and ``reads_left_reads`` at time
  0, a power-up total of 2 for a unit with the left template only. A
  sequencer that keeps this total into the first round takes the round's
  second read as its last.
* The sweep starts from random values of every register and memory
  (``+verilator+rand+reset+2 +verilator+seed+N``, N = 1 to 512, four runs
  at a time).

Assertions are held off until both synchronised resets have acted,
because nothing is judged from a random state before that. You run both
by ``make power-up``, which takes about a minute (half of it the build)
and fails on any hang or failed check. ``POWER_UP_SEEDS`` sets the number
of random states.

The run record of run J gives both kinds of run on the RTL before and
after commit f4971ff.

Search time by lane count
-------------------------

``tb/tb_search_lanes.sv`` elaborates ``gpm_search`` alone with ``LANES``
overridden. It gives each unit its windows, ``grp_ok`` and ``half_loaded``
at once, returns window data two cycles after the address (macro and
crossbar register) and template store words one cycle after, and takes
every result at once. It offers 2,000 units a shape with both templates,
8 x 8, then 16 x 16, then 64 x 64, back to back in alternate sets. Each
unit has a random split line and each window lies within 8 samples of the
reference's match on each axis, so every column alignment is scored. The
bench compares every refined offset with its own search by the
specification and reads ``stat_cycles`` of each unit.

A 16 x 16 unit must take at most ``243 * 32 / LANES`` cycles, the
specification's worst 16 x 16 search at 32 lanes with the search share
scaled inversely with the lane count. ``make search-lanes``
runs 24 and 32 lanes, the counts that the search engine accepts, in about
a minute. ``SEARCH_LANES`` and ``SEARCH_UNITS`` change the list and the
number of units a shape.

At 32 lanes the worst 16 x 16 search equals the bound, so any added
search cycle fails the run. The run record of run J gives the figures at
every lane count, 40 and 48 from the RTL before commit f4971ff, whose
check allowed them. The specification's search cycle table is this
bench's 32-lane run.

``make ci`` runs ``power-up`` and ``search-lanes`` as two of its steps.
Together they take about two minutes.

Coverage
--------

You measure coverage with
``signoff run signoff/bannu_gpm.toml --only coverage``. It runs the twelve
bench runs and counts the lines and branches of the RTL, each module
once. The bars are 90% of lines and 90% of branches.

==========  ======================  =========  ==============================
Measure     Covered                 Bar        Commit
==========  ======================  =========  ==============================
Lines       1,814 of 1,814 (100%)   90%        6439ef2
Branches    644 of 645 (99.8%)      90%        6439ef2
==========  ======================  =========  ==============================

The branch that is not reached is the saturation of an interpolated
sample in ``gpm_interp`` (``prediction[j]`` above 32,767). It can be
reached, but only at phase 8 on one axis and 7 to 9 on the other, where
the reference is 1,023 where the vertical and horizontal taps have the
same sign and 0 where their signs differ. Neither test picture has such a
pattern.

The points below are excluded in ``signoff/bannu_gpm.toml``, each with
its reason there. No other code is excluded.

===================  =================================  ===================================
Module               Point                              Why it cannot be reached
===================  =================================  ===================================
``gpm_interp``       ``default`` arm of the state case  The state takes only its 3 codes.
``gpm_template``     ``default`` arm of the step case   The step takes only its 7 codes.
``gpm_search_best``  ``default`` arms of the two        The sequencer builds no job kind 3.
                     ``sum_kind`` cases
``gpm_search_seq``   partial tile in ``tile_columns``   At 32 lanes every tile is whole.
``gpm_search_seq``   centre job without a second tile   At 32 lanes it always has one.
``gpm_search_seq``   second left column tile            ``LEFT_TILES`` is 1 at 32 lanes.
===================  =================================  ===================================

Mutants
-------

You run the mutant check with
``signoff run signoff/bannu_gpm.toml --only mutants``. It takes about seven
minutes on four cores. Each mutant changes one bit of the RTL and must make
some bench run fail or hang.

==================  ============  =========  ==============================
Draw                Caught        Bar        Commit
==================  ============  =========  ==============================
All modules         26 of 30      26         6439ef2
Control logic       15 of 20      14         6439ef2
==================  ============  =========  ==============================

Every survivor of the draw has been worked through the RTL, and none can
change an output that the interface document specifies.

==================================  ==========================================
Survivor                            Why no run can catch it
==================================  ==========================================
``reads_row_left[0]`` stuck at 0    The kept plan is used only for partition
in ``gpm_search_seq``               1's first round, which starts at offset
                                    (0, 0), so the bit is always 0.
``round_hy[0]`` inverted while the  The value is replaced by the winner, or by
read walker runs, in                0 at the partition switch, before the next
``gpm_search_seq``                  round reads it.
Bit 4 of ``write_second`` inverted  The extra write lands in a left template
for above words, in                 slot that the left words overwrite before
``gpm_search``                      any job reads it, or that no job reads.
``ts_wdata[238]`` stuck at 1 at     Bits 11 to 15 of each template store slot
the template store                  are written as zero and never read.
``res_ready`` inverted in the       The interpolator takes each result before
search's result load                the next one is finished, because the
                                    search of a partition waits for the
                                    interpolator to release the group.
``srch_ptr != fetch_ptr`` and       A unit's template and partition 0 window
``srch_ptr != tpl_ptr`` stuck at 1  are ready only after the fetch and the
in ``gpm_cmd``                      template unit have taken it, which the
                                    search's ready already requires.
Slot 1 written for                  Word 0 also lands in slot 1, and word 1
``write_first == 0`` in             overwrites it before use, or slot 1 is not
``gpm_search_template``             read for units narrower than 32.
``tpl_req_data`` loaded every       ``tpl_req_data`` changes only while
cycle in ``gpm_template``           ``tpl_req_valid`` is low, where the
                                    interface leaves it free.
==================================  ==========================================

Bench faults
------------

Two RTL faults in ``tests/cases/bench_faults/`` show that the checks
added for the mutant draw work. You apply one to a copy of the checkout,
for example ``git archive HEAD | tar -x -C /tmp/fault``, then
``patch -p1 < tests/cases/bench_faults/NAME.patch`` and
``signoff run signoff/bannu_gpm.toml --only bench --out /tmp/fault/out``
in that copy.

=============================  ============================================
Patch                          Run that must fail
=============================  ============================================
``search_max_first_cycle``     ``test=workload``: the clear acts in both of
                               its cycles and loses a search that ends in
                               the first
``left_template_bit``          ``test=random,case=ramp``: bit 3 of left
                               template sample (x - 1, y + 62) reads 0
=============================  ============================================

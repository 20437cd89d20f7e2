Run J
=====

Run J lays out the RTL of commit f4971ff with run H's flow up to the
detailed route (the flow files of 78ad88f). After it, the clock fix edits
the post-route repair's database and one routing session routes both
edits: run H routed them in two sessions, 4 h 43 min and 2 h 34 min, and
each session passes the whole die however few nets are open. The clock
fix's hold cells now drive nets named apart from them, which the
extraction before the closing swaps needs. The RTL was reopened after its freeze
for three mends, each named in the commit by the test that fails without
it:

=============================  =============================================  ==========================
Mend                           Failing case before it                         Test
=============================  =============================================  ==========================
Phase-10 row of the luma       A unit with ``mv1x`` = 10 and a bright         directed units 40 and 41,
filter, now (-1, 4, -10, 31,   window column gave 48 where the standard's     ``test_filter_matches_``
47, -9, 3, -1)                 row gives 64                                   ``standard``
Read counts of a round and     A unit with a template after a power-up        ``make power-up``
their total reset              whose read counts summed to 2 hung after two
                               reads (2 of 512 random power-up states)
Lane-count check allows 24     At 40 and 48 lanes the 16 x 16 search took     ``make search-lanes``
and 32 only                    225 and 223 cycles against 194 and 162 for a
                               share scaled from 243 at 32 lanes
=============================  =============================================  ==========================

The tests and their figures are in the verification document. A read of
every register without reset in the RTL, with random-state runs of the
whole bench (121 seeds of all twelve runs, and 80 seeds in which every
such register takes random values while its domain is in reset, on the
mended RTL with the old phase-10 row put back to match the cases of that
time), found no other register that changes what the ports show. In
those runs the bench's assertions fired in the first nanoseconds, before
the synchronised resets had acted, because the reset flops start random
too; the power-up harness holds the assertions off until both resets
have acted, and the sign-off bench starts from zeros. It found one
behaviour that the documents did not state, that ``cmd_ready`` stays high
for a few cycles after ``axi_rst_n`` falls, which the interface document
now gives.

The workload run at each lane count (the package's ``LANES`` changed in
a copy of the RTL of 9d2142a, whose check allowed 24 to 48) gave:

=====  ==================  =================  =======================
LANES  Longest 16 x 16     Longest interval   Interval + search x
       search (cycles)     (cycles)           (LANES / 32 - 1)
=====  ==================  =================  =======================
24     308                 325                248
32     247                 267                267
40     238                 258                317.5
48     237                 257                375.5
=====  ==================  =================  =======================

Tests before and after the mends
--------------------------------

Each test was run on the RTL before the mends (9d2142a) and on f4971ff.
The phase-10 units and the model's table check (the old row gives 767
and 48 where the standard's gives 1,023 and 64):

=========================================  ====================================
Run                                        Result
=========================================  ====================================
model checks, with row 10 of 9d2142a       ``test_filter_matches_standard`` and
                                           ``test_phase_10_line`` fail (48 for
                                           64)
model checks, the standard's row 10        15 of 15 pass
units 40 and 41 alone, RTL of 9d2142a      BENCH FAIL, 48 for 64 at every
                                           sample on the line
twelve bench runs, RTL of 9d2142a          BENCH FAIL in all twelve, from the
                                           phase 10 units of every case
twelve bench runs, RTL of f4971ff          BENCH PASS in all twelve
=========================================  ====================================

``make power-up``, the deposit run and 512 random power-up states:

==================  ====================================  ===============================
RTL                 Deposit run                           Random states
==================  ====================================  ===============================
9d2142a             hang: no search done, STATUS 2,       2 of 512 hang (seeds 129 and
                    SEARCH_LAST 0                         397)
f4971ff             unit out 249 cycles after its         512 of 512 pass, 249 cycles
                    command                               each
==================  ====================================  ===============================

``make search-lanes``, mean and worst search time in cycles by shape,
against ``243 * 32 / LANES`` for the worst 16 x 16 search:

=====  =======  ==============  ==============  ==============  =====  =======
LANES  RTL      8 x 8           16 x 16         64 x 64         Bound  Result
=====  =======  ==============  ==============  ==============  =====  =======
24     f4971ff  198.8 / 203     308.3 / 315     999.5 / 1006    324    pass
32     f4971ff  168.1 / 175     235.2 / 243     668.1 / 694     243    pass
40     9d2142a  162.8 / 169     219.6 / 225     583.6 / 586     194    fail
48     9d2142a  162.8 / 169     216.6 / 223     558.5 / 562     162    fail
=====  =======  ==============  ==============  ==============  =====  =======

Every refined offset matched the bench's own search in all four runs.

Stages
------

``make droute-first`` in the project's checkout, build folder empty at
the start, at the pinned thread counts (8, and 14 for the router). The
placement and clock tree stages shared the machine with test runs, so
their times are longer than run H's.
Synthesis is not repeatable (``runs/release.rst``), so run J is its own
sample.

====================  ============  ==============================================
Stage                 Time          Result
====================  ============  ==============================================
synthesis             220 s         120,134 cells (run H: 119,515)
floorplan, scan       98 s, 17 s
placement             40 min        setup 0.0 ps, 130,553 cells, 602 SLVT (run H:
                                    -0.1 ps, 129,809, 567)
clock trees           31 min        setup -31.0 ps, hold -5.4 ps (run H: -47.6,
                                    -2.6); mean ``clk`` arrival 389.8 ps at SS,
                                    3,574 hold cells
global route          59 min        no overflow (22.5% usage), setup -1.8 ps,
                                    hold -1.6 ps, 922 repair cells, 140,595 cells
                                    (run H: -3.0, -1.0, 139,911); hold repair on
                                    the estimates started from 943 endpoints at
                                    -21.0 ps
detailed route 1      2 h 53 min    iteration 0: 48,959 violations (75.7 min),
                                    iteration 1: 10,422 (94.6 min), peak 47.8 GB
                                    with up to 4.6 GB of swap (run H: 47,835 and
                                    9,636, 2 h 21 min)
====================  ============  ==============================================

Detailed route, part 2
----------------------

``make clock-fix`` went on from ``droute_first.odb`` (14 threads) on the
stepped schedule:

==========================  ==========  =========
Pass                        Violations  Time
==========================  ==========  =========
Incremental (whole-die      15,583      51.1 min
check)
Iteration 3                 1,366       69.0 min
Iteration 4                 444         30.2 min
Iteration 5                 138         25.4 min
Iteration 6                 91          19.3 min
==========================  ==========  =========

Run H's figures at the same passes were 14,304, 737, 163, 54 and 9.
Iteration 7 took 122.6 min and left 68 violations. For most of it one
thread ran and the others waited: the stack sat in
``FlexDRWorker::route_queue_main``, maze routing one clip. Iteration 8 did
the same. It was still at 20% of its clips on one thread after 30 min when
the run was stopped at 5 h 30 min, since the session could not hold it.
The router writes nothing between passes, so part 2 was lost, and
``droute_first.odb`` is the last database.

Cause: the router's own choice of clips. The router's log named iterations
7 and 8 "guides tiles" iterations. The choice of clips was read from the
code of the installed OpenROAD (26Q2). The state choice is
``FlexDRFlow::determineNextFlow``, disassembled. The clip shapes come from
OpenROAD's public source of ``FlexDR::guideTilesFlow`` and
``stubbornTilesFlow``, of a version near the installed one.

==================================  ===========================================
Pass                                Clips
==================================  ===========================================
more than 100 violations            the schedule's square clips over the whole
                                    die, many at a time
100 or fewer, rip-up of the nets    guide clips: the global-route guides of
in violation                        every net in a violation, merged where two
                                    of one direction overlap, for as long as
                                    the last pass gained or the costs change
the pass after a guide pass that    clips around each violation, with nine
gained nothing, costs unchanged     cost variants each
==================================  ===========================================

A merged guide clip can span a long net's whole guide. The clips of
iterations 7 and 8 were not measured. Run H's part 2 passed its
iterations 7 to 9 from 9 violations in 18 min, and its repair route took
31.8 and 49.6 min for iterations 7 and 8 from 36 violations.

The flow now saves a pause. A stage that routes from saved wires starts
no new pass after ``ROUTE_STOP_MIN`` minutes. It then writes
``droute_resume.odb`` (or ``repair_resume.odb``) with the number of the
next pass, and fails. Run again, it goes on from there with an
incremental pass, about 50 min, which finds the violations again. A pause
saved from another input database or stage key is deleted. The save,
resume and stale-pause paths were run on stub router commands, not on
the block. At 14 threads the router repeats exactly, so part 2 from
``droute_first.odb`` gives the figures above to iteration 6 (about
3 h 15 min).

Detailed route, part 2, second try
----------------------------------

The first idea was to keep the guide clips small. The stages that route
from saved wires took out the guides of each net with a guide box longer
than one repair clip (7 gcells of 0.57 um) before the router loaded, and
put them back, in their order, before the write. On ``droute_first.odb``
that took out 608,312 guides of 32,774 nets and kept 796,632. A load,
set-aside and put-back session gave the same guides in the same order
(1,404,944), and a count check fired when one guide was dropped from the
put-back list.

The route from ``droute_first.odb`` then gave the same incremental pass
(15,583 violations), but iteration 3 left 7,684 violations against run
J's 1,366. Guides therefore steer the repair passes too, although these
passes do not follow them; the mechanism was not traced. The run was
stopped in iteration 4, and the set-aside was taken out of the flow. The
passes also ran about 1.5 times slower than in the first try (incremental
pass 77.3 min against 51.1), and the first step of the load took 15 min
of processor time against 8.7, so the machine was slower that session.

Detailed route, part 2, third try
---------------------------------

The router picks its own clips only for rip-up modes 0 and 2 at 100
violations or fewer. Rip-up mode 1, which rips up every net of a clip,
keeps the schedule's square clips at any count, and a clip without a
violation is not routed (``FlexDRFlow::determineNextFlow`` of the
installed router, disassembled, and ``FlexDRWorker::main`` in the public
source of a nearby version). At 100 violations or fewer every step of the
schedule now runs in mode 1, with the schedule's clip size, offset and
costs. Iterations 3 to 6 stay as in the first try, since each starts
above 100 violations.

``make clock-fix ROUTE_STOP_MIN=100`` (flow of d7f1bea, 14 threads) ran
from ``droute_first.odb``:

==========================  ==========  =========
Pass                        Violations  Time
==========================  ==========  =========
Incremental (whole-die      15,583      64.5 min
check)
Iteration 3                 1,366       81.3 min
==========================  ==========  =========

Both figures are the first try's, so the router repeats at 14 threads
across sessions. The stage then paused as set: it wrote
``droute_resume.odb`` (1,366 violations, next pass iteration 4) and
failed. Its stamp holds the checksum of ``droute_first.odb`` and the
stage key, and both match the build. This is the first pause on the
block. The resume, and the mode-1 passes at 100 violations or fewer,
have not run.

Detailed route, part 2, resume
------------------------------

``make clock-fix`` (flow of ed1727f) went on from the pause. The router
loaded ``droute_resume.odb`` and found pin access as on
``droute_first.odb`` (6,525 pins, 491 instance patterns, no pin without an
access point). The incremental pass then stopped at 10% of its clips with
``DRT-1231`` ("does not have access point") on the ``SE`` pins of three
``SDFHx1`` cells, for example ``u_template.tpl_req_data[26]$_DFFE_PP_``,
and the stage failed after 10 min.

The router raises ``DRT-1231`` when a clip takes a pin in through a wire
end that lies on the pin's shapes, but none of the pin's access points lies
in the clip (``FlexDRWorker::initNet_term_helper`` in the public source of
a nearby version). The ``SE`` pin of ``SDFHx1`` has an M2 bar about 1 um
long. The wires of the three pins' nets were read from both databases:

=====================================  ===============================  ==========================
Pin (``SE``)                           ``droute_first.odb``             ``droute_resume.odb``
=====================================  ===============================  ==========================
``cells[2][562]``, bar x 19,921 to     one M2 piece to x 19,953         M2 piece ends at x 19,950,
20,939, access point x 20,925                                           the clip edge
``cells[2][432]``, bar x 14,953 to     one M2 piece from x 15,957       M2 piece starts at x
15,971, access point x 15,957                                           15,960, the clip edge
=====================================  ===============================  ==========================

Iteration 3, at clip offset 0 like the incremental pass, left these wires
in two pieces that meet on its clip edges (multiples of 3.99 um). After
the reload, the clip beyond the edge took the pin in through that end
while the pin's access point lay in the clip before it. A count over the
whole die of wire ends on clip edges inside a same-net standard cell pin
gave, by clip offset:

==================  ==  ==  ===  ==  ==  ==  ==
Database            0   -1  -2   -3  -4  -5  -6
==================  ==  ==  ===  ==  ==  ==  ==
droute_first.odb    0   0   118  0   0   0   0
droute_resume.odb   20  0   106  0   0   0   0
==================  ==  ==  ===  ==  ==  ==  ==

The incremental pass from ``droute_first.odb`` ran at offset 0, where the
count is 0. The stages that route from saved wires now take the offset of
their incremental pass from this count, the fewest ends, and the offset of
the pass that comes next on a tie (``route_clip_offset``). From
``droute_first.odb`` that is offset 0, so that path runs as before. On the
pause it is -1 with 20 ends at 0, so the count flags the database that
stopped the router. The count ran alone on both databases (1 thread,
about 40 s each). A resume with it has not run yet.

Detailed route, part 2, fourth try
----------------------------------

The failed resume's pause was set aside, and ``make clock-fix
ROUTE_STOP_MIN=300`` (flow of ed1727f, 14 threads) ran part 2 again from
``droute_first.odb``:

==========================  ==========  =========
Pass                        Violations  Time
==========================  ==========  =========
Incremental (whole-die      15,583      76.2 min
check)
Iteration 3                 1,366       103.0 min
Iteration 4                 444         43.3 min
Iteration 5                 138         38.7 min
Iteration 6                 91          28.1 min
Iteration 7, rip-up mode 1  306         43.4 min
==========================  ==========  =========

Iterations 3 to 6 repeat the first try's figures; the machine ran slower
again. Iteration 7 was the first pass in rip-up mode 1. It kept the
schedule's square clips, and the longest gap between its 10% progress
lines was 13.6 min, against the first try's 122.6 min iteration 7 on one
clip. But it left 306 violations against 91: with every net of a 7-gcell
clip ripped up at marker cost 1, the clips with a violation were routed
anew and the count rose. The router's schedule uses mode 1 only with
clips of 5 and 3 gcells. After iteration 7 the time limit had passed, so
the stage paused (``droute_resume.odb``, 306 violations, next pass
iteration 8) after 5 h 32 min.

The offset count, added while this run went on, chooses offset 0 from
``droute_first.odb``, so the flow with the count makes the same passes as
this run. The pause's stamp was therefore written again by hand for the
stage key of the flow with the count (checksum of ``droute_first.odb``
unchanged). On the pause the count gives 14 ends at offset 0, the
iteration 3 pieces, and none at -1 and -3 to -6, so the resume's
incremental pass runs at -5, the offset of iteration 8.

The build stood here at this stop: part 2 paused before iteration 8 with
306 violations. Whether the passes from there, mode 0 above 100
violations and mode 1 at 100 or fewer, bring the count to zero has not
been seen. The repair and clock fix edits with their one routing
session, the closing swaps, the finish, the ECO rounds and the sign-off
runs have not run.

End of run J
------------

Run J's build folder was lost with its machine before the resume from
this pause ran. No later stage of run J ran. The same RTL is laid out
again as run K (``runs/run_k.rst``).

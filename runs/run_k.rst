Run K
=====

Run K lays out the RTL of commit f4971ff again, after run J's build
folder was lost with its machine while run J's detailed route was paused
(``runs/run_j.rst``). Synthesis does not repeat (``runs/release.rst``),
so run K is a new sample and its figures differ from run J's.

Up to the first part of the detailed route, run K runs run J's flow.
``flow/droute.tcl`` lost the second-part branch that no target called;
the first part's commands are unchanged. The second part and the other
stages that route from saved wires differ from run J in two ways:

=====================================  =====================================  ======================================
Change                                 Run J                                  Run K
=====================================  =====================================  ======================================
Clips at 100 violations or fewer       every step in rip-up mode 1, which     the schedule's own rip-up modes; the
                                       keeps the schedule's square clips;     router routes clips of the guides of
                                       iteration 7 took the count from 91     the nets in violation
                                       to 306
Guides while the router runs           as the global route wrote them; one    each guide longer than 7 gcells cut at
                                       merged guide clip ran 122.6 min on     gcell lines into pieces of 7 gcells;
                                       one thread                             the originals put back before the
                                                                              write, checked by a checksum
=====================================  =====================================  ======================================

Guide pieces
------------

The router keeps the guides as read for two uses (``GuideProcessor`` and
``FlexDR::guideTilesFlow`` in the public source of a version near the
installed 26Q2). Its routing guides are rebuilt gcell by gcell from them,
so pieces that cover the same gcells give the same routing guides. Its
guide clips, at 100 violations or fewer in rip-up modes 0 and 2, are the
guides as read that touch a violation, merged where two of one direction
touch: a long guide gives a long clip, a piece a clip of at most 7
gcells.

Both uses were run on the flow's ``gcd`` example for the platform
(routed here to global route, 2 threads), with pieces of 2 gcells so that
119 of its 441 nets were cut:

==========================================  ===============  ==================  =================
Run                                         Guides as read   Pieces of 2 gcells  Pieces of 7
==========================================  ===============  ==================  =================
Full detailed route from the global route   63, 9, 8, 0      63, 9, 8, 0         --
(violations by iteration), DEF written      DEF equal        DEF equal
Iteration 0 saved, then ``route_from_``     49, then 0       49, then 0          49, then 0
``wires``: incremental pass, guide-clip                      (DEF differs)       (DEF equal)
iteration 3
Guides after the put-back                   --               equal to before     equal to before
==========================================  ===============  ==================  =================

So the pieces changed nothing in the passes on the schedule's clips and
changed the result of the guide-clip pass only. The put-back check was
seen to fail once: with one net's guides left cut, the stage stopped
with "the guides put back differ from those before routing".

Stages
------

``make droute-first`` in the project's checkout, build folder empty at
the start, at the pinned thread counts (8, and 14 for the router).

====================  ============  ==============================================
Stage                 Time          Result
====================  ============  ==============================================
synthesis             150 s         119,870 cells (run J: 120,134)
floorplan, scan       75 s, 12 s
placement             24 min        setup 0.0 ps, 129,778 cells, 1,257 SLVT (run J:
                                    0.0 ps, 130,553, 602)
clock trees           23 min        setup -85.7 ps, hold -5.5 ps (run J: -31.0,
                                    -5.4); mean ``clk`` arrival 393.3 ps at SS,
                                    3,610 hold cells
global route          41 min        no overflow (22.7% usage), setup -4.5 ps,
                                    hold -7.7 ps, 1,036 repair cells, 140,052 cells
                                    (run J: -1.8, -1.6, 140,595); hold repair on
                                    the estimates started from 1,082 endpoints
detailed route 1      2 h 9 min     iteration 0: 49,268 violations (50.7 min),
                                    iteration 1: 10,314 (76.8 min), peak 47.8 GB
                                    (run J: 48,959 and 10,422, 2 h 53 min)
====================  ============  ==============================================

End of run K
------------

``make droute ROUTE_STOP_MIN=1`` then began the second part from
``droute_first.odb``. Its first figures, from the stage log:

* ``guides of 32824 nets cut into 820705 pieces of at most 7 gcells``:
  the guide cut ran on the full block.
* Pin wire ends on clip edges by offset: 0 at offset 0 and -1, 134 at
  -2, 0 at -3 to -6, so the incremental pass ran at offset 0.
* The incremental pass stood at 20% with 3,112 violations after 7 min,
  at 47 GB.

Run K's build folder was lost with its machine during that pass, before
it saved a pause. No later stage of run K ran, and the guide-clip passes
at 100 violations or fewer have not run on the block. The same RTL and
flow are laid out again as run L (``runs/run_l.rst``).

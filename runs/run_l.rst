Run L
=====

Run L lays out the RTL of commit f4971ff with run K's flow (commit
ffa373d), after run K's build folder was lost with its machine during
the second part of its detailed route (``runs/run_k.rst``). Synthesis
does not repeat (``runs/release.rst``), so run L is a new sample.

Stages
------

``make droute-first`` in the project's checkout at commit df17b3a (the
flow of ffa373d), build folder empty at the start, at the pinned thread
counts (8, and 14 for the router).

====================  ============  ==============================================
Stage                 Time          Result
====================  ============  ==============================================
synthesis             141 s         120,123 cells (run K: 119,870)
floorplan, scan       66 s, 12 s
placement             28 min        setup 0.0 ps, 130,245 cells, 692 SLVT (run K:
                                    0.0 ps, 129,778, 1,257)
clock trees           37 min        setup -33.7 ps, TNS -572.5 ps, hold -4.8 ps
                                    (run K: -85.7, -13,440.5, -5.5); mean ``clk``
                                    arrival 388.3 ps at SS, 3,881 hold cells,
                                    139,126 cells
global route          36 min        no overflow (22.5% usage), setup -19.5 ps,
                                    TNS -159.1 ps, hold -2.3 ps, 671 repair
                                    cells, 140,335 cells (run K: -4.5, -16.1,
                                    -7.7, 140,052); hold repair on the estimates
                                    started from 675 endpoints
detailed route 1      2 h 14 min    iteration 0: 48,074 violations (55.2 min),
                                    iteration 1: 9,786 (76.7 min), peak 47.9 GB
                                    (run K: 49,268 and 10,314, 2 h 9 min)
detailed route 2      52 min        ``make droute ROUTE_STOP_MIN=1``: guides of
                      to the pause  32,925 nets cut into 806,131 pieces; pin wire
                                    ends on clip edges 0 at offsets 0 and -1, 130
                                    at -2, 0 at -3 to -6; incremental
                                    pass at offset 0: 14,447 violations (48.9
                                    min, peak 47.7 GB; run J: 15,583); guides put
                                    back, checksum equal; paused before
                                    iteration 3
====================  ============  ==============================================

The placement stage writes ``runs/bannu_gpm_place.png``, which shows run
L's placement, and synthesis writes ``runs/synth_cells.rst``, which
shows run L's netlist.

Where run L stands
------------------

The second part of the detailed route is paused before iteration 3 with
14,447 violations (``droute_resume.odb``, stamped with the checksum of
``droute_first.odb`` and the stage key). ``make clock-fix`` goes on from
there: an incremental pass of about 50 min, then the schedule from
iteration 3 (run J: 1,366, 444, 138 and 91 violations after iterations 3
to 6, 70 to 100, 30 to 45, 25 to 40 and 20 to 30 min). The guide-clip
passes at 100 violations or fewer have not yet run on the block. The
repair and clock fix edits with their routing session, the closing
swaps, the finish, the ECO rounds and both sign-off runs have not run.
The pause lives in the build folder only; if that folder is lost, the
run starts again from synthesis, as a new sample.

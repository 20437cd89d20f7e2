Release run
===========

Release 1.0 is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 78ad88f with an empty ``build/``, at the pinned thread
counts (8, and 14 for the router). It rebuilds the base from the RTL,
runs the three ECO rounds on it, then ``signoff run`` on both
configurations and every own check. ``--record`` renews
``runs/signoff.csv`` from this run's figures; ``--release`` is not
given, since the own clock check is open.

The build takes about 19 hours, longer than one run may last on this
machine, so you start the same command again in the same clone after
each stop. Make resumes at the first stage that has not finished: each
stage is keyed on the content of its inputs, and a stage cut off part
way runs again from its start. The clone is not changed between starts.

Synthesis does not repeat
-------------------------

A first start at commit 3e406f7 was stopped after synthesis, because its
netlist differed from run H's (120,017 against 119,515 cells as
synthesized; run H's own figure was taken from a synthesis of the same
scripts). Ten more runs of the same synthesis, in pairs under the
settings below, gave ten different netlists, from 119,397 to 120,161
cells. Dumping the design
after every step of two runs shows where they part:

=====================  ==================================================
Step                   Two runs of the same script
=====================  ==================================================
up to ``opt_clean``    identical
``splitnets``          same wires and cells, in a different order
``alumacc``            the A and B inputs of some adders swapped (84
                       lines of the dump), so later steps and ABC differ
=====================  ==================================================

One thread (``YOSYS_MAX_THREADS=1``), address randomisation off
(``setarch -R``), a clean environment, and with them a fixed Python hash
seed (read after ``alumacc`` only) did not make two runs agree; a
``sort`` after ``splitnets`` gives both the same order, but ``alumacc``
still differs. Every netlist passes the same checks (RTL
register names and values, scan, bench at gate level), but each build of
the flow is its own sample: no rebuild gives run H's databases, and the
release builds a new one, run I, with run H's scripts.

From one netlist the later stages repeat: a second clone given run H's
synthesized netlist wrote a floorplan, scan and placement database byte
for byte equal to run H's (8 threads, 25 min for placement).

ECO round 2 on another netlist
------------------------------

Run H's round 2 moved one named register, the tail of scan chain 3,
beside its leaf buffer for the ``clk`` port skew. On a new netlist that
register need not be the late one, so round 2 now measures: it finds the
``clk`` port registers (the 853 that sign-off's port skew counts on run
H), reads their clock arrivals on the start's extracted wires, and moves
each that arrives more than 40 ps after their mean in the flow's derated
reading (run H's tail: 55.3 ps there, 44.5 ps in sign-off's). On run H's
round 1 database it picks the same register and writes the same edit
database, byte for byte, as the named move did.

Stages
------

Stage times of run I, from the stage logs of the release clone.

====================  ============  ==============================================
Stage                 Time          Result
====================  ============  ==============================================
synthesis             143 s         120,017 cells (run H: 119,515)
floorplan, scan       60 s, 11 s
placement             27 min        setup +0.1 ps, 130,055 cells, 727 SLVT (run H:
                                    -0.1 ps, 129,809, 567)
clock trees           24 min        setup -28.8 ps, hold -2.0 ps (run H: -47.6,
                                    -2.6); mean ``clk`` arrival 385.8 ps at SS
global route          25 min        no overflow (22.6% usage), setup -1.1 ps,
                                    hold -2.8 ps, 537 repair cells (run H: -3.0,
                                    -1.0, 703)
detailed route 1      2 h 13 min    iterations 0 and 1 at 14 threads, 9,674
                                    violations left for part 2 (run H: 9,636)
====================  ============  ==============================================

The release build stood here at its first stop: part 2 of the detailed
route had begun and was stopped. The stages after it have not run.

Run I was not resumed. Its clone and build folder were lost with the
machine that held them, and the RTL has since been mended (commit
f4971ff, ``runs/run_j.rst``), so a release of 78ad88f would carry the
unmended RTL. The release was then run J, and then run K, whose build
folders were lost in their detailed routes in turn, and is now run L
(``runs/run_l.rst``). Run L is built by make in the project's
checkout from an empty build folder and resumed across stops, and every
stage is keyed on the content of its inputs, so the last ``make signoff
SIGNOFF_FLAGS=--record`` runs no stage whose inputs differ from the
commit it runs at: that command's log is the release record.

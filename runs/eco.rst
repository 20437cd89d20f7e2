Timing ECO
==========

The ECO takes the base, once signed off, from 925.9 ps to 888.9 ps on
``clk`` (1.125 GHz) in rounds on the routed database. Each round only resizes
cells, swaps their flavour and adds buffers; round 2 also moves one
register beside its leaf clock buffer. Each round's disturbance is
counted against its start by the own check ``eco_disturbance``. You build
the rounds with ``make eco`` and check them with ``make eco-checks``. The
sign-off configuration is ``signoff/bannu_gpm_eco.toml``.

Rounds
------

``ECO_ROUNDS`` in ``eco/eco.mk`` lists three rounds, each on the last
one's routed and extracted database:

=====  =====================  ===============================================
Round  Script                 Edit
=====  =====================  ===============================================
1      ``eco/round1.tcl``     flavour swaps only, to a 5 ps margin; keeps
                              every wire
2      ``eco/round2.tcl``     one register moved beside its leaf clock
                              buffer; sizing and buffering to a 10 ps
                              margin on estimates with the hold cells held,
                              then hold repair; legalised and routed
3      ``eco/round3.tcl``     flavour swaps only on round 2's routed wires,
                              to a 5 ps margin; then hold swaps, with the
                              setup they cost won back by swaps
=====  =====================  ===============================================

Rounds on run H's final base
----------------------------

``make eco`` ran the rounds again on run H's signed-off final database
with the scripts of commit a92387f; round 1 is the first run's (its
scripts did not change, so make kept it). Each row is the round's own
timing at 888.9 ps on its own extraction (``eco/report.tcl``, both
corners loaded, ``build/bannu_gpm_eco/ROUND/timing.txt``); the counts
come from the own check ``eco_disturbance`` and the SLVT share from
``slvt_share``. SRAM paths rest on typical-only views (estimates).

=====  ==========  ==========  ==========  ==========  ===========  ========  ========  ======  ======  ========  ======
Round  Setup WNS   Setup TNS   Hold WNS    Hold TNS    Shift mode   Resized   Swapped   Added   Moved   Touched   SLVT
       SS (ps)     SS (ps)     FF (ps)     FF (ps)     setup/hold                                                 share
=====  ==========  ==========  ==========  ==========  ===========  ========  ========  ======  ======  ========  ======
start  -21.8       -3,595.9    +1.2        0.0         --           --        --        --      --      --        5.86%
1      -5.0        -5.0        +1.2        0.0         +867.8/+3.3  0         1,660     0       0       1.17%     7.03%
2      -3.3        -11.1       -1.8        -1.8        +867.8/+3.3  114       612       93      34      0.58%     7.43%
3      +5.1        0.0         +0.1        0.0         +867.8/+3.3  0         76        0       0       0.05%     7.48%
=====  ==========  ==========  ==========  ==========  ===========  ========  ========  ======  ======  ========  ======

The start row is round 1's first timing of the base's final database at
888.9 ps. Round 3's database is the ECO database; its sign-off is in
`ECO sign-off`_. The first run, whose round 2 turned hold cells into
plain buffers, is under `First run on run H's final base`_.

Round 1 is described with the first run: 1,660 flavour swaps in four
passes, -21.8 to -5.0 ps.

Round 2 holds the base's 7,086 hold cells (``HB1xp67`` to ``HB4xp67``)
out of its repair with the dont-touch flag, frees them after it, and
stops if any of them changed. Before the repair it moves one register,
the tail of scan chain 3 (``u_interp.g_horizontal[2].u_filter.carry_q[9]``),
from (182.790, 19.980) to (189.270, 24.030) um, beside its leaf clock
buffer ``clkbuf_3_5__f_u_interp.g_horizontal[0].u_filter.clk_tap3``;
every other cell is locked while it is legalised, and its nets are
routed again. That register is a port register only through
``scan_out[3]``. The first run's sign-off read it 44.5 ps (SS) and
44.6 ps (FF) after the port registers' mean, against 44.4 ps; a scratch
timing of the first run's database put 0.66 ps of its arrival at FF on
the leaf wire from the buffer, against 0.13 ps for the register beside
the buffer. The clock tree keeps its cells, places and sinks.

The edit then sized 114 cells, swapped 612 and added 93 buffers; 33
resized cells moved in legalisation and 1,879 nets were routed. Its
estimate read -17.2 ps, as in the first run (the Steiner estimates'
pessimism, below). The route took 2 h 43 min at 14 threads: 5,564
violations after the incremental pass, then 1,132, 83, 15, 5, 3, 3 and 0
in iterations 3 to 9. Routed and extracted, round 2 reads -3.3 ps of
setup and -1.8 ps of hold on one path, against -2.9 ps and -5.0 ps on
seven paths in the first run.

Round 3 swapped 48 cells for setup in five passes (-3.3, -2.3, 0.0,
+4.1, +4.6, +5.1 ps). The one hold path left runs from
``u_interp.h_coef_horizontal[17]`` (SDFHx1 SLVT) through the round 2
buffer ``rebuffer38421`` into ``u_interp.window[46]/SI``, whose clock
comes 56 ps later. Swapping the launching register to LVT takes hold to
+0.1 ps but setup to -1.3 ps, since the register also starts the
coefficient broadcast paths. Round 3 now holds such a swap and runs
setup swap passes elsewhere: one pass swapped 27 cells and took setup
back to +5.1 ps with hold at +0.1 ps. A hold pass is undone, with its
setup swaps, if setup then stays under 1 ps or hold gains nothing; 1 ps
is kept because the flow's timer and sign-off's agreed within 0.1 ps on
the first run's round 3 database. In all, round 3 swapped 76 cells
(0.05%).

ECO sign-off
------------

``signoff run signoff/bannu_gpm_eco.toml --record -j 11 --out
build/signoff/bannu_gpm_eco_final`` ran in full on round 3's database
(scripts and configuration of commit a92387f)::

   PASS  lock         1 of 1 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     9 of 9 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bannu_gpm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup reads +5.1 ps at SS and hold +0.1 ps (0.085 ps, from
``u_search.u_template.g_slot[2].slot[47]`` into a scan input of the template
slots) at FF in both modes. The
``clk`` port skew reads 44.1 ps at SS and 44.2 ps at FF against 44.4 ps (5% of 888.9 ps); the
moved register is still the worst, 0.4 ps earlier than in the first
run. The ECO disturbance goal reads 1.81%. ``frozen`` passes 6 of 6 with the
moved register: the clock tree kept its cells, places and sinks. Power
reads 167.6 mW on the workload at 888.9 ps and the worst drop 1.84% (12.9 mV), both
estimates. An earlier full run on the same database (``--out
build/signoff/bannu_gpm_eco_s11``) found slack and clocks passing but
failed them on the pending rows that no longer matched a miss; the rows
were removed and the run above replaced it.

First run on run H's final base
-------------------------------

``make eco`` ran the three rounds on run H's signed-off final database
with the scripts of commit de01ed6. Each row is the
round's own timing at 888.9 ps on its own extraction
(``eco/report.tcl``, both corners loaded, ``build/bannu_gpm_eco/ROUND/timing.txt``);
the counts come from the own check ``eco_disturbance`` and the SLVT share
from ``slvt_share``. SRAM paths rest on typical-only views (estimates).

=====  ==========  ==========  ==========  ==========  ===========  ========  ========  ======  ======  ========  ======
Round  Setup WNS   Setup TNS   Hold WNS    Hold TNS    Shift mode   Resized   Swapped   Added   Moved   Touched   SLVT
       SS (ps)     SS (ps)     FF (ps)     FF (ps)     setup/hold                                                 share
=====  ==========  ==========  ==========  ==========  ===========  ========  ========  ======  ======  ========  ======
start  -21.8       -3,595.9    +1.2        0.0         --           --        --        --      --      --        5.86%
1      -5.0        -5.0        +1.2        0.0         +867.8/+3.3  0         1,660     0       0       1.17%     7.03%
2      -2.9        -11.6       -5.0        -14.8       +867.8/+3.3  129       597       94      34      0.58%     7.43%
3      +5.1        0.0         -5.0        -14.8       +867.8/+3.3  0         42        0       0       0.03%     7.46%
=====  ==========  ==========  ==========  ==========  ===========  ========  ========  ======  ======  ========  ======

The start row is round 1's first timing of the base's final database at
888.9 ps. Round 3's database was signed off (`Sign-off of the first
run`_); the rounds above replace it.

Round 1 swapped 1,660 cells in four passes (-21.8, -12.4, -8.0, -5.0,
-5.0 ps). Its first attempt stopped on its own check: the resizer counts
``BUFx4`` and the hold buffer ``HB4xp67`` as flavours of one footprint
and swapped 13 cells across them, whose pins differ. A swap round now
sets such a swap back to the start cell's own twin of the chosen
flavour, after each pass.

Round 2 sized 129 cells, swapped 597 and added 94 buffers (2 to split
loads); 34 resized cells moved in legalisation and 1,876 nets were routed
again. Its edit read -17.2 ps on estimates. The worst path runs from
``u_interp.h_coef_horizontal[18]`` over the coefficient broadcast net
(13 loads, 51 fF): extracted, that net's wire takes 81.6 ps; on Steiner
estimates it takes 114.7 ps (scratch session on round 1's database,
``estimate_parasitics -placement`` against its SPEF), and the whole
round 1 database reads -57.3 ps on estimates against -5.0 ps extracted.
The figure after the edit is therefore pessimistic for every long net
that the edit touched, and the round was routed as it stood. Routed and
extracted it reads -2.9 ps. Its route took 3 h 1 min at 14 threads:
the incremental pass found 5,473 violations in 56 min, and iterations 3
to 7 left 1,103, 20, 4, 4 and 0.

Round 2 also cost hold: its database reads -5.0 ps at FF on seven
paths into ``u_interp.window`` (scan inputs and the window's shift
paths) and one into the template slots, where round 1's database read
no hold slack below +1.2 ps. The own check ``eco_disturbance`` names the
cause: of round 2's 129 resized cells, 14 are base hold cells
(``hold34323`` and on) that the repair turned from ``HB4xp67`` LVT into
``BUFx4`` SLVT, which the resizer counts as flavours of one footprint,
as in round 1. The check counts them as changed in function and fails.

Round 3 swapped 42 cells for setup in four passes (-2.9, -0.1, +4.1,
+4.6, +5.1 ps) and then tried hold by swaps. Its first form swapped one
SLVT cell at a time and judged each swap at once; the estimates that a
swap puts on the cell's nets, its register's clock net among them,
refused every swap. Its present form swaps a pass at a time and times
the pass on the extraction again: the one SLVT cell on the seven paths
(the launching register ``u_interp.h_coef_horizontal[17]``) took hold
from -5.0 to -2.8 ps but setup from +5.1 to -1.3 ps, so the pass was
undone. A scratch session on round 3's database then swapped the seven
launching registers' SLVT clock buffers to LVT: hold -5.0 to -2.8 ps
(TNS -14.8 to -6.1 ps), setup +5.1 to -0.2 ps. Flavour swaps alone
therefore did not close hold here. The fix went into round 2, which now
keeps the hold cells out of its repair, and into round 3, which now wins
back the setup that a hold swap costs (`Rounds on run H's final base`_).

Sign-off of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bannu_gpm_eco.toml --out build/signoff/bannu_gpm_eco -j 10``
ran in full on round 3's database (configuration of commit de01ed6)::

   PASS  size         2 of 2 items passed
   FAIL  structure    6 of 7 items passed
           fail listed: 47 [[allow]] names that match no finding: constant_output ...
   PASS  frozen       6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  power        3 of 4 items passed
           fail period/clk: the workload test=workload runs clk at 0.926 ns, and
           the mode func signs it off at 0.8889 ns
   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.004982 ns (at least 0), u_interp.h_coef_horizontal[17]
           to u_interp.window[46]/SI; 7 of 42526 endpoints miss, by 0.01485 ns in all
           fail hold/shift/FF: the same
   PASS  drc          3 of 3 items passed
   FAIL  clocks       14 of 16 items passed
           fail port_skew/func/SS/clk: 0.044528 ns (at most 0.044445),
           u_interp.g_horizontal[2].u_filter.carry_q[9]/CLK at 0.4373, mean 0.3928;
           1 of 853 port registers over
           fail port_skew/func/FF/clk: 0.044594 ns (at most 0.044445)
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL bannu_gpm_eco (not signed off): 24 passed; failed: structure,
   power, ir, slack, clocks, record

``ir`` failed with ``power``, whose figure it takes, and ``record`` because
``runs/signoff.csv`` had no row for the configuration yet. The goals
read ``period_ns`` 0.8889 and ``eco_disturbed_pct`` 1.78% (94 added, 2,412
resized with flavour swaps counted, 34 moved). The worst register clock
pin reads 42.7 ps at TT. The ``clk`` port skew limit is 5% of the
period, 44.4 ps at 888.9 ps; the base reads 44.4 ps against its 46.3 ps,
and the ECO keeps the base's clock tree, so one port register's arrival
now misses by 0.1 ps. A tighter port-register skew in the base's tree is
the fix.

Setup meets 888.9 ps with +5.1 ps at SS in ``func`` mode; the sign-off
timer and the rounds' own reports agree to 0.1 ps. Two of the failures
were the configuration's: its constant-output allowances, which the
base's configuration had dropped once synthesis kept every register,
and the power workload, which ran the bench at the base's period. The
configuration now drops the allowances and runs the workload with
``+period_ns=0.8889`` (the bench takes the first period it is given), and
``signoff run signoff/bannu_gpm_eco.toml --only structure,power,ir --out
build/signoff/bannu_gpm_eco_fix`` then gave::

   PASS  structure    7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed

Power reads 167.6 mW on the workload at 888.9 ps and the worst drop
1.84% (12.9 mV), both estimates. A second full run, ``signoff run
signoff/bannu_gpm_eco.toml --record -j 12``, with the configuration
fixed, recorded its figures in ``runs/signoff.csv`` and gave::

   SIGNOFF OPEN bannu_gpm_eco (not signed off): 27 passed; open: slack, clocks

with the same hold and port skew figures as the first run. The hold miss and the port skew stand
in ``signoff/pending``.


Trial of round 2 on run H's closed database
-------------------------------------------

Rounds 1 and 2 ran with make on a copy of run H's closed final database
before the clock fix (``ECO_START`` and ``ECO_BUILD`` pointed at scratch
folders): round 1 in full with a 0 ps margin, as committed then (its
routing kept every wire, its finish extracted), round 2 to the end of
its edit. Figures are the flow's timer
at 888.9 ps, func mode, both corners; SRAM paths are estimates.

=========================  ===========  ===========  ==========
Step                       Setup WNS    Setup TNS    Hold WNS
                           at SS (ps)   at SS (ps)   at FF (ps)
=========================  ===========  ===========  ==========
Round 2 start (round 1's   -5.9         -5.9         +1.0
extraction)
Sizing and buffering       +10.0        0            -22.1
Hold repair, 2 cells       +10.0        0            +1.0
Legalised                  +10.0        0            +1.0
=========================  ===========  ===========  ==========

The edit added 151 cells (149 buffers, 2 hold cells), resized 221 and
swapped 513 in flavour, 0.62% of the start's 142,478 cells; 48 resized
cells moved in legalisation and 716 nets lost their wires. Its routing
was not run, since the router needs the machine alone.

Trial of round 1 on run H's closed database
-------------------------------------------

Round 1's edit step ran with make on run H's ``close.odb`` and its
extraction (``ECO_START`` and ``ECO_BUILD`` pointed at scratch folders),
with up to eight swap passes (``ECO_SWAP_PASSES``). That database meets
925.9 ps in the flow's timer (+20.0 ps) but has not been signed off in
full. Figures are the round's own timer at 888.9 ps, func mode, both
corners; SRAM paths rest on typical-only views (estimates).

=========================  ===========  ===========  ==========
Step                       Setup WNS    Setup TNS    Hold WNS
                           at SS (ps)   at SS (ps)   at FF (ps)
=========================  ===========  ===========  ==========
Start                      -16.9        -3,384.8     +1.0
Swap pass 1                -15.8        -332.6       +1.0
Swap pass 2                -9.5         -171.7       +1.0
Swap pass 3                -6.7         -79.9        +1.0
Swap pass 4                -5.9         -5.9         +1.0
Swap pass 5 (round end)    -5.9         -5.9         +1.0
=========================  ===========  ===========  ==========

The round swapped 1,006 cells (0.71% of 142,478), added, resized and
moved none and took up no wire. One endpoint stays 5.9 ps short, which
swaps alone do not reach; a second round that sizes or buffers on that
path, with its routing, is the next step. The routing and finish steps
of the round and its sign-off were not run.

Trial on run G's repaired database
----------------------------------

Round 1 ran with ``make eco`` on a copy of run G's repaired final database
(``ECO_START`` and ``ECO_BUILD`` pointed at scratch folders), which misses
setup by 6.5 ps at the base period and is not a closed base. Figures are
the round's own timer at 888.9 ps, func mode, both corners, on the
start's extraction; the SRAM paths rest on typical-only views
(estimates).

=========================  ===========  ===========  ==========
Step                       Setup WNS    Setup TNS    Hold WNS
                           at SS (ps)   at SS (ps)   at FF (ps)
=========================  ===========  ===========  ==========
Start                      -43.5        -2,804.2     +2.8
Swap pass 1                -30.1        -411.9       +2.8
Swap pass 2                -16.0        -101.0       +2.8
Swap pass 3 (round end)    -16.1        -44.3        +2.8
Report on the round's      -16.1        -44.3        +2.8
own extraction
=========================  ===========  ===========  ==========

The round swapped 389 cells (0.28% of 137,554), added, resized and moved
none, took up no wire and routed nothing; its routing session kept every
route. The first attempt of this trial timed the swapped cells' nets on
placement estimates between passes, read -13.0 ps after pass 1 where the
extraction then read -30.1 ps, and stopped. Each pass now reads the
start's SPEF again before it measures, since a swap keeps the wires.
The 16.1 ps left needs sizing or buffers, that is a routing round.

How a round runs
----------------

A round is of one of two kinds. A swap round (round 1) changes cell
flavours only: an LVT cell and its SLVT twin differ in their implant
layers alone, with the same footprint and pin shapes (the two cell LEFs
were compared macro by macro), so the round keeps the fill and every
wire and needs no detailed route. A routing round also resizes cells and
adds buffers and hold cells, and then routes, as described below.

A swap round reads the start's database and SPEF at both corners and the
ECO constraints, and runs ``repair_timing -setup -sequence vt_swap`` with
every other move barred, up to ``ECO_SWAP_PASSES`` times while the worst
slack gains. It fails if any cell was added, resized or removed, reports
hold without repairing it, and writes the database; its routing session
finds no net without wires and keeps the routes, and the finish session
extracts as for a routing round. A trial on one unit routed alone
(``gpm_search_seq``, 6,021 cells, scratch scripts, not committed) swapped
870 cells and left all 6,057 routed nets with their wires. That unit had
no buffering of its high-fanout nets, and its worst slack got worse after
the swaps (-864.2 to -1,268.6 ps, re-extracted). Run again on the same
unit placed, buffered by ``repair_design`` and sized with SLVT barred, at
a 600 ps clock with placement estimates, one swap pass took the worst
slack from -224.6 to -83.2 ps and the total from -30,582 to -2,708 ps
with 1,884 swaps (31% of the unit's cells, far from a block round's
scale). The first real figure comes from a block database.

A routing round runs an edit session, a routing session, a finish session and two
report sessions. The edit session reads the start's database and
SPEF at both corners, reads the ECO constraints, takes out the fill and
opens an incremental global route. ``repair_timing`` then repairs setup
by sizing, flavour swaps and buffers, with pin swaps, gate clones and
buffer removal barred, and hold with the ``HB1xp67`` to ``HB4xp67`` delay
cells. Every cell that the repair left in place is locked while
``detailed_placement`` legalises the added and resized ones. The wires of
every net on an added or resized cell are destroyed, the incremental
global route is closed, and the rows are filled again.

A cell that only changed flavour keeps its footprint and pin shapes, so it
stays where it is, but the repair drops its nets' wires. The routing
session reads the edit's database and routes in detail every net without
wires, with every other wire kept, as the base's post-route repair stage
does. The router needs about 42 GB at 8 threads on this block, so a round
routes with nothing else on the machine. The finish session writes the
database, DEF and netlist ahead of extraction, which drops the router's
patches from the wires in memory, then the SPEF. Two report sessions time
the round in each mode with both corners loaded.

Trial round on run F
--------------------

Round 1 was tried on a copy of run F's final database, which is not closed
(its detailed route stopped after two iterations with 11,818 violations).
The figures below are therefore a trial of the scripts, not a result of
the ECO. The edit session ran at four threads in 377 s::

   eco: start, setup WNS -57.4 ps, TNS -10550.9 ps, hold WNS -13.2 ps, TNS -364.8 ps
   [INFO RSZ-0094] Found 648 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 163 buffers.
   [INFO RSZ-0051] Resized 219 instances: 48 up, 0 up match, 0 down, 171 VT
   eco: after setup repair, setup WNS 0.2 ps, TNS 0.0 ps, hold WNS -13.2 ps, TNS -364.8 ps
   [INFO RSZ-0046] Found 198 endpoints with hold violations.
   eco: after hold repair, setup WNS 0.2 ps, TNS 0.0 ps, hold WNS 0.0 ps, TNS 0.0 ps
   eco: 343 cells added, 47 resized, 162 swapped, 0 removed

The slack comes from the flow's own timer in functional mode with both
corners loaded, on run F's extraction for unchanged nets and Steiner
estimates for edited ones. It is not a sign-off figure. Shift mode was
not timed in the trial.

==========================  ===========  ===========  ====================
Figure                      Start        After edit   Source
==========================  ===========  ===========  ====================
Setup WNS, ``func``         -57.4 ps     +0.2 ps      edit session
Setup TNS, ``func``         -10,550.9    0.0 ps       edit session
                            ps
Hold WNS, ``func``          -13.2 ps     0.0 ps       edit session
Hold TNS, ``func``          -364.8 ps    0.0 ps       edit session
Setup and hold, ``shift``   not run      not run
Cells resized               --           47           ``eco_disturbance``
Cells swapped in flavour    --           162          ``eco_disturbance``
Cells added                 --           343          ``eco_disturbance``
Resized cells moved         --           25           ``eco_disturbance``
Share touched               --           0.43% of     ``eco_disturbance``
                                         129,787
SLVT share                  6.05%        6.15%        ``slvt_share``
==========================  ===========  ===========  ====================

The added cells are 163 repair buffers (``BUFx2`` to ``BUFx6f``) and 180
``HB4xp67`` hold cells. The repair's own line reports 11 hold buffers,
while the database holds 180 new hold cells. The disturbance count is
taken from the databases.

``signoff run signoff/bannu_gpm_eco.toml --only frozen,placement,macros,sdc``
read the legalised, not yet routed round against run F, with ``-D base=``
and ``-D eco=`` pointing at trial folders::

   PASS  placement    4 of 4 items passed, 56 s
   PASS  frozen       6 of 6 items passed, 278 s
   PASS  macros       15 of 15 items passed, 330 s
   PASS  sdc          23 of 23 items passed, 1142 s

``frozen`` held logic, ports, pins, pin order, outline and clock tree, and
counted 343 cells added, 209 resized (flavour swaps included), 25 moved
and 834 nets rerouted. Its count agrees with ``eco_disturbance``, and the
goal's share comes to 0.44% against 4%. The partial run judged no timing,
routing or layout beyond these checks.

Routing the round
~~~~~~~~~~~~~~~~~

The round's detailed route did not finish within the memory that a
second run may use beside the main flow. A plain ``detailed_route`` of
the edited block reached 25 GB a tenth of the way into its first
iteration, at four threads::

   Completing 10% with 0 violations.
   elapsed time = 00:05:47, memory = 25019.42 (MB).

The routing session was then rewritten to hold every routed net as
special wiring, to keep only the 10 um tiles around the round's 1,177
unrouted nets (602 of 936 tiles) and to block the routing layers outside
them. It read and converted the layout in about five minutes and took
the router to its first iteration, but memory still grew past 17 GB
within its first fifth::

   eco: 130187 nets held as special wiring, 2284739 shapes inside the tiles
   Completing 20% with 1000 violations.
   elapsed time = 00:02:11, memory = 17772.26 (MB).

A third run of the same session at one thread, with the allocator held
to one arena, grew at the same pace for each part of the die routed::

   Completing 10% with 0 violations.
   elapsed time = 00:03:25, memory = 10488.49 (MB).

The router therefore keeps memory for every region that it has passed,
whatever the thread count. All three runs were stopped, and no routed ECO
database, GDS, SPEF or view of the ECO exists yet. Since the tiles saved
no memory, the routing session is now a plain detailed route of the
edited database, run alone, as the base's post-route repair routes.

Run F's database has no unrouted net. Of the 1,177 nets that the round
left without wires, 749 are on added or resized cells, whose wires the
round destroys, 422 are on cells that only changed flavour, whose wires
the repair itself dropped, and 6 are on none of these. They spread over
most of the die. The routing step needs a session with at least 40 GB
free, as the main flow's detailed route has.

Views trial
-----------

``make views-base`` ran on a copy of run G's repaired final database
(``VIEW_BASE`` and ``VIEWS_BUILD`` pointed at scratch folders) in about
six minutes at 4 threads. It wrote the GDS, the LEF abstract (142 kB),
the netlist, the Liberty of the slow, typical and fast corners, each in a
session of its own with only that corner's cell views, the SPEF under
each corner's name, the SDC of both modes and the notes. The corners
stay apart: the first entry of ``pred_data[0]``'s rising clock-to-output
table reads 572.1, 457.9 and 396.8 ps at slow, typical and fast. These
figures rest on the SRAMs' typical-only views and are estimates. The ECO
database's views have not been written, since no round has run on a
closed base.

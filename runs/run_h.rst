Run H
=====

Run H is the next full run. Its flow changes, and the trials that chose
them, are below; its figures follow once it has run.

Changes from run G
------------------

=============================  ==============================================  ===========================
Change                         Cause in run G                                  Where
=============================  ==============================================  ===========================
1 um gap between stacked       3 M4 spacing violations where a lower           ``SRAM_STACK_GAP``,
``fakeram_256x64`` pairs       SRAM's edge pin meets the upper one's           floorplan
                               obstruction
Clock buffers named            172 buffers named like their nets: no netlist   clock tree
``<net>_buf``                  reader could load the final netlist
SRAM feed buffer halfway       SRAM clock branches, mostly wire, about         clock tree
to the pin                     110 ps late at FF (hold on write data)
Registers keep their RTL       928 of 19,528 registers differ from the RTL     synthesis
names
Nets split at 24 loads,        463 ps of wire slew on a buffer with 55         placement and route
20% slew margin                loads, where estimates met 320 ps               repair
Hold margins at global route   845 endpoints missed hold at FF after           ``Route hold margins``,
tried, left at 0               detailed route, up to 85 ps below the           global route
                               global-route estimate; the margin trials did
                               not finish (below)
Post-route repair swaps        any added cell costs a detailed route of the    post-route repair
flavours first, keeps the      whole die (6 h 44 min in run G)
routes when it took up no
wire
Detailed route at 14 threads,  6 h at 8 threads, more than a session holds     detailed route
in two parts                   with repair and sign-off; memory grows about
                               0.3 GB a thread
Constant outputs no longer     the new synthesis keeps registers that hold 0,  ``signoff/bannu_gpm.toml``
allowed                        so no output is a constant; ``structure``
                               passes 7 of 7 on run H's placed netlist
=============================  ==============================================  ===========================

Hold: estimate against extraction
---------------------------------

Run G's routing stage repaired hold to -1.5 ps on global-route estimates,
and its extracted database then read -58.8 ps at FF. The same databases
were timed again with both corners, func mode: the global route rerun on
the routing stage's output with its estimates, and the routed database
with its extraction (scratch scripts, not in the flow).

==================================  ==============  ============
Endpoint class (FF, func)           Violations      Largest gap,
                                    after routing   estimate to
                                                    extraction
==================================  ==============  ============
SRAM data and address inputs        248             85.4 ps
Template slot shift (``g_slot``)    468             21.8 ps
Other registers                     129             28.9 ps
==================================  ==============  ============

The worst path, ``u_axi.held_data[23]`` to ``u_mask_1.u_mem/wd_in[23]``,
shows the cause. The two long ``clk`` trunk wires (130 um on M5 from the
root buffer, and the wire to the quadrant buffer) read 54 and 55 ps
extracted against 32 and 33 ps estimated, with the same layers in the
guides and the router's wires; the extractor lumps each run into one
resistor with its coupling at the far node. The ``axi_clk`` branch read
about 25 ps earlier extracted, since the estimate's capacitance per
micron is above the extraction's on short wires. The SRAM branch then
captures late against launches from other branches.

A 30 ps margin at the routing stage would have covered every non-SRAM
miss, and 90 ps every SRAM miss. The routing stage can give the SRAM
inputs their extra margin as a hold uncertainty on the 23 SRAM clock
pins, set for the repair only (``ROUTE_SRAM_HOLD_EXTRA_PS``). Three margin
trials ran on run H's clock-tree database at 8 threads (the first alone,
the other two side by side):

==================  =============  ===============================
Margins             Endpoints to   Hold repair
(all, SRAM pins)    repair
==================  =============  ===============================
30 ps, 90 ps        22,583         not finished after 50 min
10 ps, 85 ps        7,312          not finished after 40 min
0 ps, 83 ps         1,983          not finished after 40 min
==================  =============  ===============================

The repair times each change on global-route estimates, which is slow
here, and the SRAM inputs need about three delay cells each for 80 ps.
The margins are therefore 0, as in run G, and hold is repaired after
the detailed route on the extraction, where the post-route repair's own
detailed route follows.

Detailed route in two parts
---------------------------

A trial on the routed unit (``gpm_search_seq``, 4 threads) routed
iterations 0 and 1 (72 s), saved, and went on from the saved wires
(65 s, against about 15 s for the rest of one unbroken route): the first
three iterations of the second part left the 73 violations as they were,
and the fourth cleared them. The split costs time, but each part fits a
session: on the block, iterations 0 and 1 took 3 h 2 min of run G's 6 h
at 8 threads. The same trial took up the wires of 30 nets on the routed
unit and routed again: 54 s, every net routed, the first iteration at 16 s
against 37 s from nothing.

Register comparison
-------------------

``signoff run`` reads the RTL lightly (``opt_expr -keepdc``,
``wreduce -keepdc``, ``memory_map``) and pairs registers by name. Run
G's synthesis differed from that reading in three ways, each of which
left RTL registers without a partner:

* ``opt_merge`` joined flops with equal inputs (``cost_tag[2]`` into
  ``cost_tag[1]`` in the search's best-candidate unit, ``rel_part`` into
  ``win_part`` in the interpolator, the four ``win_re`` copies into one).
* ``opt_dff`` turned flops with a constant input into constants (the top
  bits of ``u_blend.s2_sum``, the queue entries that carry zero bits).
* ``memory -nomap`` then ``memory_map`` named the five-word ``cost``
  array as one 95-bit register ``cost[0]``, where the comparison reads
  ``cost[0]`` to ``cost[4]``.

A register whose next state reads an unpartnered register cannot be
proved, so the 252 unpartnered registers spread to 928.

Synthesis now starts with the same light reading, splits the flops to
bits and names each after its register, marks them ``keep`` through the
generic steps and runs those steps with ``-keepdc``, then drops the flops
that drive nothing. Trial on this branch's netlist after scan insertion
(``signoff run --only rtl`` on a copy of the configuration that names the
scan database, not committed):

================================  ==================  ==================
Figure                            Run G               Run H synthesis
================================  ==================  ==================
Flops                             19,528              19,674
``rtl`` registers                 928 differ          6 of 6 items pass
Cells after synthesis             120,889             122,047 (+1.0%)
Cell area                         43,182.3 um2        43,333.2 um2
================================  ==================  ==================

The flops now kept include those that hold a constant, so some block
outputs that run G drove from tie cells (the ``[[allow]]`` lists of
constant outputs) now come from flops; the structure check's allow lists
are to be read again on run H's final netlist.

Router cost
-----------

Run G's detailed route took 6 h 45 min at 8 threads and 40 to 46 GB. A
trial routed one unit alone (``gpm_search_seq``, 6,021 cells, 50% core
utilisation, 4 threads, the supply grid of the flow) to find what costs
the time. Not committed; scratch scripts.

=====================================  ================  =============  ==========
Variant                                Iteration 0 CPU   Total CPU      Peak
                                                         (4 iter.)      memory
=====================================  ================  =============  ==========
Flow grid (M2 to M9 rail stacks)       3 min 12 s        8 min 13 s     2.04 GB
No rail stacks                         2 min 50 s        6 min 21 s     1.88 GB
Flow grid, fill before routing         3 min 16 s        9 min 17 s     2.07 GB
No rail stacks, fill before routing    2 min 45 s        6 min 53 s     1.88 GB
=====================================  ================  =============  ==========

Each variant ends with 4 violations after iteration 3. The rail stacks
cost about 13% of the first iteration and 29% of the four, the fill
cells 8% to 13%: a real share, but neither explains the block's cost.
Over the logic area (the die less the SRAMs, 64,189 um2 in the block),
the block has 1.45 times the unit's wire (19.2 against 13.2 um a square
micrometre) and about the same violations after the first iteration
(0.73 against 0.78 a square micrometre), yet its first iteration takes
about four times the CPU a square micrometre (0.52 against 0.13 CPU
seconds). The router's cost grows faster than the wire density; the SRAM
pin edges, the long nets and the 40 GB working set are untested
suspects. Memory on the unit grew about 0.15 GB a thread from 4 to 6
threads; the block's share a thread was not measured, so the block stays
at 8 threads.

Checks on the placed database
-----------------------------

``signoff run`` (signoff 1.6d) ran these checks on run H's databases
before routing, from a copy of ``signoff/bannu_gpm.toml`` whose ``odb``
named ``place.odb`` (partial runs, not recorded):

===========  ===============  ==========================================
Check        Result           Note
===========  ===============  ==========================================
rtl          pass, 6 of 6     every register paired with the RTL
equiv        pass, 6 of 6     compared with ``scan_en`` = 0
gatesim      pass, 24 of 24   the synthesis netlist
structure    pass, 7 of 7     after the constant-output allowances went
size         pass, 2 of 2     119,490 cells from synthesis
placement    pass, 4 of 4
crossings    pass, 3 of 3
macros       pass, 15 of 15
===========  ===============  ==========================================

First part of the detailed route
--------------------------------

``make droute-first`` ran alone at 14 threads from 09:58 on the routing
stage's database (no overflow, 22.4% of the resources, setup -3.0 ps and
hold -1.0 ps on the estimates, 139,911 cells) and wrote
``droute_first.odb`` after 2 h 21 min. A 20 GB swap file outside the
project was added for the run and removed after it.

=========  ==========  ==========  ============  ==============
Iteration  Violations  Elapsed     Peak memory   Run G at 8
                                                 threads
=========  ==========  ==========  ============  ==============
0          47,835      53.4 min    46.5 GB       46,817, 74.3 min
1          9,636       85.2 min    47.8 GB       9,134, 107.8 min
=========  ==========  ==========  ============  ==============

Fourteen threads ran 1.27 to 1.39 times as fast as eight on this
machine's 15 processors. The second part (``make droute``) goes on from
the saved wires.

Second part: stepping the router
--------------------------------

Once any net has wires, the router's own schedule runs iterations 0 to 2
in incremental mode, which routes only nets without wires and repairs
no violation. Run G's repair route spent 1 h 30, 1 h 29 and 57 min on
them (9,436, 5,461 and 5,354 violations); the first ``make droute`` on
run H (the stock schedule from the saved wires) was at 40% of its
incremental iteration 0 after 17 min and was stopped.

``flow/droute_steps.tcl`` now steps the router by hand
(``detailed_route -single_step_dr``, ``drt::step_dr``): one incremental
pass, which routes any open net and checks the whole die, then the stock
schedule from iteration 3, stopping at zero violations. The check pass
cannot be left out: the saved violations are not read back, and a first
try that began with a repair pass ran 91 s on the block and reported 0
violations because no pass had looked (that database was deleted).

Trials on the routed unit (1 and 2 threads, scratch scripts, not
committed):

==================================  ============================  ======
Start                               Violations by pass            Open
                                                                  nets
==================================  ============================  ======
After iterations 0 and 1            73, 4, 4, 0                   0
Routed unit, 30 nets taken up       32 (incremental), 0           0
==================================  ============================  ======

The post-route repair's routing session uses the same steps. The two
parts now have keys of their own; the first part's commands did not
change, so its new key was written by hand with the old key's date and
``droute_first.odb`` (flow of commit bae720c) was kept.

On the block, ``make droute`` (flow of commit d7e8d3a) ran alone at 14
threads from ``droute_first.odb`` and wrote ``droute.odb`` with no
violation after 3 h 24 min, peak 47.8 GB (a 24 GB swap file outside the
project was in use, up to 6.8 GB of it):

==========================  ==========  =========
Pass                        Violations  Elapsed
==========================  ==========  =========
Incremental (whole-die      14,304      52.2 min
check)
Iteration 3                 737         66.9 min
Iteration 4                 163         24.2 min
Iteration 5                 54          18.8 min
Iteration 6                 9           23.7 min
Iteration 7                 4           6.1 min
Iteration 8                 4           2.1 min
Iteration 9                 0           9.6 min
==========================  ==========  =========

The check pass counts 14,304 violations where iteration 1 had ended at
9,636; the saved database does not carry the router's own markers, and
the difference was not traced. The two parts took 5 h 45 min in all at
14 threads, against run G's 6 h 43 min at 8 threads in one part (which
ended with 3 violations).

Post-route repair
-----------------

``make repair`` (flow of commit ba7269d, which adds the slew margin)
extracted the routed database and timed it in the flow's timer
(``func`` mode, slow and fast corners in one session):

==========================  =========  ==========  =========  ==========
Step                        Setup WNS  Setup TNS   Hold WNS   Hold TNS
==========================  =========  ==========  =========  ==========
Routed, extracted           -17.5 ps   -264.5 ps   -25.8 ps   -1,979.7 ps
Swap pass 1 (382 swaps)     +7.5 ps    0           -25.8 ps   -1,981.1 ps
Swap pass 2 (74 swaps)      +11.5 ps   0           -25.8 ps
Swap pass 3 (5 swaps)       +11.5 ps   0           -25.8 ps
Slew repair (43 nets,       +8.1 ps    0           -25.8 ps
67 buffers, 3 resized)
Hold repair (2,554          +8.1 ps    0           +5.0 ps    0
endpoints, 385 places)
==========================  =========  ==========  =========  ==========

Run G's routed database had read -12.6 ps and -58.8 ps at the same point.
The hold repair put 2,499 ``HB4xp67`` delay cells at 385 places, about
6.5 cells a place; with the slew buffers, 2,567 cells were added, 39
resized and 425 swapped in flavour, and the wires of 5,178 nets were
taken up (6,266 nets to route with the new ones). The stage took 11.6
min, then its routing session began on the stepped schedule.

The routing session (``flow/repair_route.tcl`` on the stepped schedule,
14 threads) routed the 6,266 open nets and repaired in these passes.
The first session was stopped at its time limit after iteration 4; the
second, from the same ``repair_edit.odb``, repeated its figures exactly
(the router is deterministic at a fixed thread count) and went on:

==========================  ==========  =========
Pass                        Violations  Elapsed
==========================  ==========  =========
Incremental (open nets,     12,426      48.9 min
whole-die check)
Iteration 3                 5,080       69.0 min
Iteration 4                 407         43.2 min
Iteration 5                 113         20.9 min
Iteration 6                 36          16.8 min
Iteration 7                 36          31.8 min
==========================  ==========  =========

The session ended with no violation at iteration 9 after 4 h 43 min
(iteration 8: 2 violations, 49.6 min; iteration 9: 3.1 min) and wrote
``repair.odb``. Iteration 3 left seven times the violations of the
detailed route's (737), and the late passes took longer than the
detailed route's at the same count (iteration 7 there: 4 violations in
6.1 min); where the violations lay was not read.

The finish stage (fill, extraction, 239 s) then read setup -7.4 ps (TNS
-8.2 ps) and hold +1.0 ps in the flow's timer: the repair had met setup
on estimates for the nets it took up, and their routed wires are longer.

Closing swaps on the routed wires
---------------------------------

A stage between the repair's routing and the finish (``make close``,
``flow/close_extract.tcl`` and ``flow/close.tcl``) extracts the routed
database in a session of its own, since extraction drops the router's
patches from the wires in memory, then swaps LVT cells to SLVT on the
failing paths with every other move barred, up to four passes to the
swap margin of 20 ps. A swap keeps every wire and the fill. The stage
fails on any edit but a swap.

On run H's ``repair.odb`` (flow timer, func mode, slow and fast corners):

==========================  =========  =========  =========
Step                        Setup WNS  Setup TNS  Hold WNS
==========================  =========  =========  =========
Routed, extracted           -7.4 ps    -8.2 ps    +1.0 ps
Swap pass 1                 +20.0 ps   0          +1.0 ps
Swap pass 2                 +20.1 ps   0          +1.0 ps
==========================  =========  =========  =========

59 cells were swapped; nothing was added, resized or removed. Extraction
took 66 s and the swaps 425 s at 8 threads.

The finish stage on ``close.odb`` read setup +20.1 ps and hold +1.0 ps
(249 s).

Full sign-off before the closing swaps
--------------------------------------

``signoff run signoff/bannu_gpm.toml --record -j 7`` (signoff 1.6d) ran
on the final database from ``repair.odb`` (before the closing stage
existed) in 49 min; own checks ran beside it:

===============================  ==============================================
Check                            Result
===============================  ==============================================
slack                            setup -7.4 ps at SS (func), 2 of 42,528
                                 endpoints, TNS -8.2 ps; hold +1.0 ps at FF;
                                 shift met
clocks                           14 of 16: 11 of 19,674 register clock pins
                                 over 60 ps at TT, worst 111.6 ps
                                 (``u_fetch.beat_data[153]$_DFF_P_/CLK``)
rtl, electrical, routing         every item passes; each failed only on its
                                 stale pending row
drc, lvs, ir, power              pass; drop 1.79% (12.5 mV), 162.8 mW
                                 (estimates)
every other check                pass or not applicable
own ``clock_latency_skew``       fail: clk 448.3 ps, axi_clk 430.5 ps at SS,
                                 skew 97.9 ps at SS, balance 28.1 ps at FF
other own checks                 pass (4 of 5)
===============================  ==============================================

The flow's timer and sign-off read the same setup figure on this
database (-7.4 ps). ``make clock-slew`` on it lists 187 clock buffer
inputs over 60 ps on 36 nets, worst 135.0 ps at ``clk_trunk_buf`` and
129.5 ps on an ``axi_clk`` branch; run G's tree met the pin limit at
54.4 ps, and the nets' drivers and routed wires have not been compared
with run G's yet.

Partial sign-off after the closing swaps
----------------------------------------

``make finish gds`` then rebuilt the final database from ``close.odb``,
and ``signoff run signoff/bannu_gpm.toml --only slack,clocks,electrical
-j 6`` (a partial run, not recorded) judged it: ``slack`` passes every
item in both modes at every corner (setup +20.1 ps at SS, hold +1.0 ps
at FF) and fails only on its stale pending row, now removed;
``electrical`` passes 13 of 13; ``clocks`` is unchanged (11 pins over
60 ps at TT, worst 111.6 ps). The run took 23.6 min.

Full sign-off of the closed base
--------------------------------

``signoff run signoff/bannu_gpm.toml --record -j 7`` (signoff 1.6d) then
ran on the final database from ``close.odb`` in 44.9 min and renewed
``runs/signoff.csv``: 27 checks pass and only ``clocks`` is open.

===============================  ==============================================
Check                            Result
===============================  ==============================================
slack                            36 of 36: setup +20.1 ps at SS, hold +1.0 ps
                                 at FF, both modes
clocks                           14 of 16: 11 of 19,674 register clock pins
                                 over 60 ps at TT, worst 111.6 ps, in both
                                 modes (unchanged)
electrical, routing, drc, lvs    pass
ir, power                        pass; 162.8 mW (estimates)
every other check                pass or not applicable
===============================  ==============================================

Clock pin slew fix
------------------

The clock fix stage (``make clock-fix``, ``flow/clock_fix.tcl`` and
``flow/clock_fix_route.tcl``; the clock tree record gives the cause and
the rules) ran on ``repair.odb`` and its extraction in 179 s at 8
threads. It moved 13 register clock pins to other nets of their own
root, with these arrival shifts at TT:

==================================  =====  ========  ===================
Registers                           Pins   TT slew   Shift at TT
                                           before
==================================  =====  ========  ===================
AXI registers, off                  10     57.9 to   -1.7 to +1.2 ps
``clknet_4_3_0_axi_clk``                   71.7 ps
``u_fetch.beat_data[153]``          1      113.2 ps  +7.4 ps
``u_interp.win_re[3]``              1      86.5 ps   +31.6 ps, hold cell
                                                     on its scan input
``u_template.set``                  1      57.7 ps   +33.0 ps, hold cell
                                                     on its scan input
==================================  =====  ========  ===================

The two scan inputs had 15.8 and 26.5 ps of hold slack at FF. The stage
took 43 fill cells out about the two hold cells and put 42 back, and the
routing session had 15 nets to route.

The routing session (14 threads, stepped schedule):

==========================  ==========  =========
Pass                        Violations  Elapsed
==========================  ==========  =========
Incremental (open nets,     4,304       50.7 min
whole-die check)
Iteration 3                 202         56.1 min
Iteration 4                 7           16.1 min
Iteration 5                 3           9.0 min
Iteration 6                 3           7.3 min
Iteration 7                 0           14.4 min
==========================  ==========  =========

The session ended with no violation after 2 h 34 min and wrote
``clock_fix.odb``.

With 15 nets open, the whole-die check found 4,304 violations in wires
that the repair's routing had left with none; the first attempt, which
refilled the whole die, read 2,696 by 60% of the check against 2,694
here, so the fill was not their cause. Where they lay was not read.

On ``clock_fix.odb`` and its extraction, ``scripts/clock_pin_slew.tcl``
read the worst register or SRAM clock pin at 52.6 ps at TT, none over
60 ps; 181 clock tree buffer inputs on 34 nets are still over 60 ps
(135.0 ps at ``clk_trunk_buf``), which the sign-off check does not
count.

The closing swap stage then read setup -6.5 ps and hold -1.4 ps at FF
on one scan path, ``u_search.u_seq.half_rotate[1]`` to
``u_search.u_buf.first[131]``. Its launching register hangs on
``clkbuf_leaf_36_clk_free_7``, a leaf of the mid-level net that lost two
registers to the fix and was routed again, so the leaf's clock now
arrives earlier. The stage now ends with hold swaps: the SLVT buffer
that clocks the worst hold path's launching register goes to LVT, kept
only if the worst hold slack gains and setup stays met.

==========================  =========  =========  =========
Step                        Setup WNS  Setup TNS  Hold WNS
==========================  =========  =========  =========
Routed, extracted           -6.5 ps    -7.6 ps    -1.4 ps
Swap pass 1                 +19.4 ps   0          -1.4 ps
Swap pass 2                 +20.1 ps   0          -1.4 ps
Hold swap (leaf 36 to LVT)  +15.2 ps   0          +1.2 ps
==========================  =========  =========  =========

67 cells went to SLVT and one clock buffer to LVT (488 s). The finish
stage read the same figures (+15.2 ps, +1.2 ps).

Full sign-off after the clock fix
---------------------------------

``signoff run signoff/bannu_gpm.toml --record -j 7`` (signoff 1.6d) on
the final database of commit 756163e (finish from ``close.odb``, nets
named apart from instances) gave **SIGNOFF PASS** in 52 min, beside a CI
run, and renewed ``runs/signoff.csv``. A first start on the finish of
commit 6c9a500 was stopped when the own netlist simulations refused two
hold cells that shared their names with their nets.

===============================  ==============================================
Check                            Result
===============================  ==============================================
slack                            36 of 36: setup +15.2 ps at SS, hold +1.2 ps
                                 at FF, both modes
clocks                           16 of 16: worst register clock pin 44.0 ps at
                                 TT, 0 of 19,674 over 60 ps; port skew 44.4 ps
                                 on ``clk`` (limit 46.3 ps)
electrical, routing, drc, lvs    pass
ir, power                        pass; drop 1.79% (12.5 mV) on VDD, 162.8 mW
                                 (estimates)
every other check                pass or not applicable
own ``clock_latency_skew``       fail: clk 448.4 ps, axi_clk 426.7 ps at SS,
                                 skew 82.0 ps at SS, balance 27.0 ps at FF
other own checks                 pass (4 of 5)
===============================  ==============================================

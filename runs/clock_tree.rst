Clock tree trials
=================

The trials built the trees on the placed database of commit 1f70de3
(placement run C's netlist, 120,123 cells) and stopped before timing
repair. Arrivals are the slow corner's, from placement parasitics with
clock wires on M5, through the SDC read again with the tree built. Each
trial ran at four threads beside another.

Trial A, stock gates
--------------------

The tree builder puts every clock gate on a tree of its own and then
delays the free branches to match the gated ones. The log shows::

   [INFO CTS-0011]  Clock net "clk" for macros has 83 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 4903 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 43 delay buffers

Five of those delay buffers stand at the free root, about 90 ps in all.
The gated subtrees set the pace: the line buffer's gate clocks 3,040 flops
through three buffer levels after the gate (341 ps to a flop), and the
search row buffer's gates reach 400 ps. The SRAMs, each hung on a copy of
its nearest leaf buffer placed at the SRAM pin, arrived at up to 484 ps,
since the copy took 127 ps on its long input wire.

Trial D, gates split by region
------------------------------

Each gate that clocks more than 128 flops is copied, one copy a region
of its flops, found by halving their spread. That gave 80 copies, and the
builder needed 27 delay buffers in place of 43. With 64 flops a copy
(trial E, 238 copies) the gate tree grew deeper and the mean rose to
380 ps. SRAM copies placed beside their leaf buffer still arrived 60 to
70 ps after the leaf's flops, because an SRAM clock pin loads 25 fF and
lies up to 90 um from the nearest leaf.

=====  =========================  =========  ===========  ==============
Trial  Change                     Mean (ps)  Flops (ps)   SRAMs (ps)
=====  =========================  =========  ===========  ==============
A      stock gates                369.0      317 to 454   up to 484
B      clusters of 30 in 60 um    369.8      not read     not read
C      gates as ``ICGx4``         357.8      not read     not read
D      gates split at 128 flops   345.1      309 to 390   407 to 425
E      gates split at 64 flops    380.0      not read     not read
=====  =========================  =========  ===========  ==============

The flow keeps D and drives each SRAM's buffer, a ``BUFx16f``, from the
input net of its leaf's driver, one level up. Neither trial meets the
350 ps insertion or the 80 ps skew limit at the slow corner.

Trial G, placed trunk with gates at the taps
--------------------------------------------

Run F met neither limit on its final database. Read with its extraction
at the slow corner, without derates, ``clk`` reached its sinks between
287.4 and 383.4 ps and ``axi_clk`` between 295.4 and 312.2 ps. The latest
sink, ``u_search.u_lanes.difference[310]``, is reached as follows.

===============================  ===============================  =========  =========  =========
Part                             Cells                            Cell (ps)  Wire (ps)  Sum (ps)
===============================  ===============================  =========  =========  =========
Pin and root wire, 67 um         port drive                       --         18.4       18.4
Repair and root buffers          ``wire23906``, ``clkbuf_0_clk``  46.4       17.4       63.8
Gate tree, three levels          ``clkbuf_1_1_0`` to ``2_3_0``    58.4       22.5       80.9
Latency delay buffers            ``delaybuf_4``, ``delaybuf_3``   48.4       34.4       82.8
Gate tree leaf, four gates       ``clkbuf_leaf_12`` (``BUFx8``)   41.2       1.4        42.6
Clock gate                       ``u_lane_gate`` (``ICGx1``)      28.3       0.3        28.6
Below the gate, two levels       ``clkbuf_0``, ``clkbuf_3_6_0``   46.1       8.5        54.6
Leaf wire                        --                               --         11.8       11.8
Total                                                             268.8      114.7      383.5
===============================  ===============================  =========  =========  =========

The tree that the builder makes for the 163 gate clock pins, with the
delay buffers that hold this branch back to the latest gate branch, takes
270 ps of the 383 before the gate. The last delay buffer sits at
(277.6, 177.7) um and drives a leaf at (181.5, 161.2) um, so 30.4 ps go on
a wire back across the die. The earliest sink, ``u_search.stat_valid``,
is a free flop behind three delay buffers at the root of the register
tree. The latest SRAM, ``u_win_p0_s0_b2`` at 371.0 ps, loses 44.6 ps on
the wire into its ``BUFx16f`` and 38.2 ps on the wire out to its pin, with
a 94.6 ps edge there.

Sign-off read 69 flop clock pins over 60 ps at the typical corner. Their
drivers are listed below. Sign-off does not count the SRAM pins, of which
ten were over 60 ps, up to 170.8 ps at ``u_win_p1_s1_b1``.

=============================================  ====  ==============
Drivers                                        Pins  Worst TT (ps)
=============================================  ====  ==============
Six ``axi_clk`` level-4 ``BUFx12f``, all       54    92.7
within 2 um of (69, 37) um, 8 to 16 flops
``clkbuf_3_3_0`` of the horizontal filter      6     64.8
gate, 13 flops
``clkbuf_3_2_0`` of template slot 16's gate,   6     63.5
15 flops
Three leaves of the free register tree         3     95.7
=============================================  ====  ==============

Trial G removes the builder's gate tree and its delay buffers. A placed
trunk of ``BUFx24`` (pin, middle, quadrant, tap) reaches 16 tap regions
of about 1,190 flops. Each gate is copied into every region that holds
its flops, each copy sits among its own flops, and a ``BUFx16f`` at the
tap feeds each group of at most 6 gates. The builder then runs below each
gate and below one buffer for each tap's free flops, on the nets given to
it. Leaf buffers with a flop over 20 um away are split, SRAMs get a
``BUFx16f`` at the pin fed from the nearest tap, and early branches get
LVT ``BUFx4`` delay cells at their head. The trial ran the stage script on
a copy of run F's placed database with timing repair skipped, and was
measured the same way as run D's tree, which is the present flow run
again on the same copy. Arrivals are the slow corner's without derates,
and slews the typical corner's, both from placement parasitics with clock
wires on M5.

======================================  =====  ================  ================
Figure                                  Limit  Run F flow (D)    Trial G
======================================  =====  ================  ================
``clk`` insertion (ps)                  350    410.2             394.6
``clk`` earliest sink (ps)              --     316.7             337.6
``clk`` skew (ps)                       80     93.5              57.0
``clk`` mean arrival (ps)               --     353.8             369.9
SRAM arrivals (ps)                      --     332.6 to 408.8    356.2 to 378.3
``axi_clk`` insertion (ps)              350    355.4             379.1
``axi_clk`` against ``clk`` mean (ps)   20     7.0               6.4
Flop clock pins over 60 ps, TT          0      117 of 19,188     8 of 19,188
Worst flop clock pin slew, TT (ps)      60     142.6             76.1
Worst SRAM clock pin slew, TT (ps)      --     164.8             15.9
Clock gates                             --     163               356
Clock buffers, delay cells included     --     2,097             3,207
LVT ``BUFx4`` delay cells               --     5                 538
======================================  =====  ================  ================

Trial G's latest sink, ``u_interp.h1_index[4]``, reaches its gate input
at 267.4 ps and its pin at 394.6 ps. The trunk takes 231.9 ps of that
(151.4 ps in five buffers, one of them added by the builder's wire
repair, and 80.5 ps of wire), the gate feed 35.4 ps, the gate 29.8 ps,
three levels below the gate 73.7 ps and the leaf wire 23.7 ps, with a
77.7 ps edge at the pin. The trunk is the largest part now, because the
pin sits at the south edge and the far taps lie about 400 um of wire away.

Trial G meets the skew limit at the tree and leaves 8 slow clock pins in
place of 117, 7 of them on ``axi_clk``. It does not meet the insertion
limit, and ``axi_clk`` now reaches 379.1 ps, since its mean follows the
later ``clk`` mean and its spread grew to 56.4 ps. The flow keeps trial G.

The committed stage script was then run in full on another copy of the
same placed database, timing repair included, in 19 minutes. Before
repair the worst setup slack was -276.6 ps, at the enable of a copy of
template slot 9's gate (run F: -174.7 ps), because each gate is clocked
about 100 ps ahead of its flops. The stage ends as follows.

=============================  ===========  ===========
Figure                         Run F        Trial G
=============================  ===========  ===========
Worst setup slack (ps)         -4.6         0.0
Total setup slack (ps)         -4.7         0.0
Worst hold slack (ps)          -4.5         -4.0
Total hold slack (ps)          -71.8        -90.6
Hold cells                     5,590        2,980
=============================  ===========  ===========

Routing, extraction and sign-off were not run on trial G, so run F's
sign-off figures still describe trial D's tree.

Run H, register clock pins over the slew limit
----------------------------------------------

Run H's full sign-off read 11 of 19,674 register clock pins over 60 ps at
TT (worst 111.6 ps); run G's tree had met the limit at 54.4 ps. The pins
and their drivers, read on the closed base with the typical views and its
extraction:

=============================================  ====  ==============  ================================
Driver and net                                 Pins  Worst TT (ps)   Cause
=============================================  ====  ==============  ================================
``clkbuf_4_3_0_axi_clk`` (``BUFx12f``) at      9     71.2            the buffer sits 35 um north of
(60, 42) um, 11 loads                                                its AXI registers at y = 6 to 9
                                                                     um, over a 12 fF wire
``clkbuf_2_1_0_clk_free_7`` (``BUFx12f``),     1     111.6           a free register hung on a
a mid-level net with 10 leaf buffers, 59 x                           mid-level net, at the far end
72 um                                                                of a 21 fF wire
``clkbuf_2_2_0_clk_free_7`` (``BUFx12f``),     1     86.5            the same, 30 fF of wire
a mid-level net, 94 x 45 um
=============================================  ====  ==============  ================================

Two registers on the second net (57.7 and 57.9 ps) sat just under the
limit. The tree buffers themselves are not the fault: the drivers are as
large as the builder's list allows, and the slew is the wire's.

The fix is a stage of its own after the post-route repair (``make
clock-fix``, ``flow/clock_fix.tcl``). It times the repaired database at
TT and FF with its extraction, and moves every register clock pin over
54 ps (the limit less a tenth) to another net of the same root, the
clock port or the same clock gate, so that clock and enable stay as
they were. The new net must have a load pin within 20 um of the
register, with at most 45 ps of slew there and at its registers, and
takes at most 3 registers. Of those nets it picks the one whose arrival
at that pin is nearest the register's own. A later arrival must leave
5 ps of hold slack at FF on the register's inputs, taking the shift at
TT, which is larger; an input short of that gets an ``HB4xp67`` hold
cell (28 ps at least at FF). An earlier arrival must leave the margin at
the register's outputs. The moved nets lose their wires, and a routing
session routes them from the saved wires of every other net.

The first attempt placed the hold cells by taking out and putting back
the fill of the whole die. The new fill broke spacing to the routed
wires all over, and the router's check had found 2,696 violations at 60%
of the die when it was stopped. The stage now takes out only the fill
within 3 um of each hold cell, on its row and the rows either side (43
cells, 42 put back).

On run H the stage moved all 13 registers over 54 ps (10 AXI registers
with shifts of -1.7 to +1.2 ps, ``u_fetch.beat_data[153]`` +7.4 ps, and
``u_interp.win_re[3]`` and ``u_template.set`` +31.6 and +33.0 ps with a
hold cell each), and its routing ended clean after 2 h 34 min
(``runs/run_h.rst``). Read at TT on the routed extraction, the worst
register or SRAM clock pin went from 113.2 to 52.6 ps, none over 60 ps.
The skew at SS in the own clock check went from 97.9 to 82.0 ps, since
the two early registers on mid-level nets had set its low end; the
insertion delay (448.4 ps) and the ``axi_clk`` balance (27.0 ps at FF)
did not change in substance. 181 clock tree buffer inputs on 34 nets
remain over 60 ps at TT, up to 135.0 ps at ``clk_trunk_buf``: the
trunk's and the ``axi_clk`` level-3 wires are long, and sign-off does
not count buffer inputs, so they were left for a later tree.

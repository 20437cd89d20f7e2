Run G
=====

Run G is the first full run on the frozen outline, with the state
machines kept in their RTL encoding, the M8 and M9 supply mesh, the
spread placement and the placed clock trunk. It ran at 8 threads from
synthesis to global route on commits 34c52b5 (synthesis to placement),
ea884b6 (clock tree) and 8c59aed (global route).

Placement
---------

Run F's router left most of its violations in the centre band, where the
placer had packed the search and interpolator logic at its density of
0.60 while the west third of the core was half empty. Run G places at a
density of 0.45 with one free site either side of every cell, and global
route takes 0.5 of M2 and 0.4 of M3 for pin access, 0.2 of the layers
above. The placement picture (``runs/bannu_gpm_place.png``) shows the
band spread into the west region.

=============================  ==============  ==============
Figure                         Run F           Run G
=============================  ==============  ==============
Setup WNS before repair        -53.2 ps        -156.9 ps
Setup WNS after repair         -8.9 ps         +0.0 ps
Cells after placement          120,123         125,880
SLVT cells                     226             957
Global route usage             18.1% (0.25)    20.5% (per layer)
Overflow                       0               0
=============================  ==============  ==============

The spread cost setup before repair, mostly on the interpolator filter
sums, which repair recovered by sizing and flavour swaps. Each constant
load now has a tie cell beside it: ``repair_tie_fanout`` added 136
``TIELOx1`` cells in place of the single one that drove 47 outputs.

Clock tree
----------

The placed trunk (``runs/clock_tree.rst``, trial G) built the tree in 25
minutes with 4,585 clock buffers and 296 gate copies. The slow corner's
mean arrival came to 388.2 ps on ``clk`` and 394.2 ps on ``axi_clk``.
Setup repair by sizing left -80.1 ps at a gate copy's enable::

   _200700_/Y (NOR2x2_ASAP7_75t_SL)  fanout 8  46.86 fF  slew 209.0 ps
   u_search.u_template.g_slot[25].u_gate.u_icg_tap11/ENA  slew 301.8 ps
   library setup time  -81.46
   slack (VIOLATED)  -80.13

A gate is copied into each tap region of its flops, so one enable net now
runs to several regions, and the gate is clocked about 160 ps ahead of the
launching flop. The global route stage was therefore allowed to buffer
for setup, within 5% of the cells.

Global route
------------

==========================  ==========  ==========
Figure                      Before      After
                            repair      repair
==========================  ==========  ==========
Setup WNS                   -80.2 ps    -4.3 ps
Setup TNS                   -48.3 ns    -67.5 ps
Hold WNS                    -22.1 ps    -1.5 ps
==========================  ==========  ==========

Repair inserted 416 buffers for setup and 526 hold buffers for 835 hold
endpoints. Global route then used 21.7% of the resources with no
overflow, 37.8% on M2 and 32.5% on M3.

Detailed route, first attempt
-----------------------------

The detailed route started at 07:30 with nothing else running and
reached 70% of its first iteration in 40 minutes, at 27,418 violations
and 40 GB. A partial sign-off run started beside it then took the few
gigabytes left, and the kernel killed the router at 44.1 GB::

   Out of memory: Killed process 15617 (openroad.bin) ... anon-rss:44134184kB

Run F's router peaked at 42 GB, and this one already held 40 GB in its
first iteration. The denser M9 straps bring about 2.7 times as many rail
via stacks through M3 to M7, which is the likely cause.
The detailed route must run alone on this machine. Its rerun is the next
step, and this record gets its figures then.

Detailed route, second attempt
------------------------------

The rerun started at 08:57 with nothing else on the machine. Its first
iteration took 57 minutes and 40.9 GB and left 46,817 violations, against
run F's 54,839 after the same iteration::

   [INFO DRT-0199]   Number of violations = 46817.

The later iterations converged, and the router stopped after its 64
iterations, 6 hours 45 minutes in all, with three violations left:

=========  ==========
Iteration  Violations
=========  ==========
0          46,817
1          9,134
2          7,182
3          643
4          104
5          13
6 to 63    3
=========  ==========

The three are M4 spacing at the meeting edge of the stacked
``fakeram_256x64`` pairs, where the lower SRAM's ``rdata[0]`` pin lies
against the upper SRAM's obstruction::

   Metal Spacing  inst:u_p0s_1.u_mem net:u_p0s_3.rdata\[0\]  (320.134, 47.208) on M4
   Metal Spacing  inst:u_p0s_0.u_mem net:u_p0s_2.rdata\[0\]  (289.414, 47.208) on M4
   Metal Spacing  inst:u_mask_1.u_mem net:u_mask_0.rdata\[0\]  (289.414, 209.040) on M4

The floorplan places these pairs edge to edge. A gap between the stacked
SRAMs removes the cause, and goes into the next run's floorplan.

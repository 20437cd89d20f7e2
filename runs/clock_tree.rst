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

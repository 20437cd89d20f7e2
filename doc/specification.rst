BANNU-GPM specification
=======================

BANNU-GPM is the geometric partition predictor of the video decoder's
inter-prediction pipe. A coding unit is split by a straight line into two
partitions. For each unit the block refines the two merge motion vectors
by template matching, builds both predictions with an 8-tap filter and
blends them by their distance to the split line. It is one flat ASAP7
design, ``bannu_gpm``, signed off at 1.08 GHz and then taken to 1.125 GHz
by timing ECO. The ports, message formats and registers are in the
interface document. This document gives the function, the pipeline and
the numbers that verification needs.

Terms
-----

======================  =====================================================
Term                    Meaning
======================  =====================================================
unit                    one coding unit, W x H luma samples, W and H in
                        {8, 16, 32, 64}
shape code              ``wcode * 4 + hcode`` with ``W = 8 << wcode`` and
                        ``H = 8 << hcode``
partition p             p = 0 or 1, each with its own merge vector
                        ``mv_p`` in sixteenths of a sample
window                  the (W + 24) x (H + 24) reference samples fetched
                        for one partition
template                four rows above the unit (y = -4..-1,
                        x = 0..W-1) and four columns left of it
                        (x = -4..-1, y = 0..H-1), both from the
                        reconstructed picture
line entry              the coefficients (A, B, C) of the split line for
                        one split mode and shape code
offset                  the search result (hx, hy) in half samples
======================  =====================================================

Coordinates ``(x, y)`` inside a unit count from its top-left sample.
Template samples have a negative x or y. ``>>>`` is an arithmetic
(flooring) shift, and ``clip(lo, hi, v)`` limits v to [lo, hi]. Samples
are ten bits, unsigned, and travel in 16-bit slots whose upper six bits
are zero on output and ignored on input.

Function
--------

Split line
~~~~~~~~~~

Each of the 64 split modes has one line entry for each of the 16 shape
codes, held in the mask tables (see `Mask tables`_). For a sample at
``(x, y)`` the signed distance is::

    d(x, y) = A * (2x + 1) + B * (2y + 1) + C

A and B are signed 5-bit values in [-8, 8] and C is a signed 16-bit value.
With A and B of length about 8, d is in sixteenths of a sample. A sample
belongs to partition 1 when ``d >= 0`` and to partition 0 otherwise. The
same d serves the template side bits and the blend weights, so the search
and the blender see one line for the unit's actual W and H.

The table generator in ``model/`` fills the tables with 16 angles
``a = 22.5 * i`` degrees (i = 0 to 15) and four distances k = 0 to 3, for
mode ``m = 4 * i + k``. The entry of mode m for a W x H unit is::

    A   = round(8 * cos a)
    B   = round(8 * sin a)
    rho = round(2 * k * (|cos a| * W + |sin a| * H))
    C   = -A * W - B * H + rho

where round takes halves away from zero. At the centre of the unit d equals
rho, so the line of k = 0 passes through the centre and each step of k moves
it about ``(|cos a| * W + |sin a| * H) / 8`` samples against the normal
(A, B). The centre therefore stays in partition 1. The modes of angles a
and a + 180 degrees with k = 0 give one line with the partitions exchanged. Over all
entries A and B lie in [-8, 8] and C in [-768, 1311]. The split-line side
error table gives, for each shape, how many template samples take a side
other than that of the exact line. The block itself only applies the
entries that software loads.

Windows
~~~~~~~

The window of partition p has its origin at::

    X0 = x + (mvx_p >>> 4) - 12
    Y0 = y + (mvy_p >>> 4) - 12

where ``(x, y)`` is the unit's position in the picture. Window sample
``Wp(i, j)`` is the reference sample at ``(X0 + i, Y0 + j)`` for
``0 <= i < W + 24`` and ``0 <= j < H + 24``. The reference cache pads
samples outside the picture, so the block never sees the picture edge.

Every read of the block stays inside the window. The search moves at most
8 samples from the integer part of the merge vector, and its half-sample
step needs one more sample on the right or below. The interpolator moves
at most 8 samples and its filter reaches 3 samples left or above and 4
right or below. The margins are therefore:

=====================  ==========================  =======================
Reader                 Least index                 Largest index
=====================  ==========================  =======================
search, above          12 - 4 - 8 = 0              W - 1 + 12 + 8 = W + 19
search, left           12 - 4 - 8 = 0              H - 1 + 12 + 8 = H + 19
interpolator           12 - 8 - 3 = 1              W - 1 + 12 + 8 + 4 = W + 23
=====================  ==========================  =======================

The inequality that keeps the search inside is ``12 >= 4 + 8``: four
template rows plus eight samples of range fit in the twelve-sample margin.

Template side bits
~~~~~~~~~~~~~~~~~~

Each template sample carries a side bit, ``d(x, y) >= 0``, computed from
the unit's line entry at the sample's own position. A side that is not
available (command bits ``above_avail`` and ``left_avail``) is neither
requested nor scored.

Because A and B are rounded, the side bits follow a line whose angle
differs slightly from the mode's exact angle. The largest number of
template samples that fall on the other side of the exact line is given
for every shape in the split-line side error page (16 x 16: 8 of 128,
64 x 64: 26 of 512, with the table of the model). The blender uses the
same rounded line, so search and blend agree.

Search
~~~~~~

Each partition is searched on its own, partition 0 first. The search
works in half samples around the integer part of the merge vector and
starts at offset (0, 0). The cost of offset (hx, hy) for partition p is::

    cost = sum over template samples s with side(s) == p of |T(s) - Rp(s, hx, hy)|

where ``T(s)`` is the template sample. For a sample at ``(x, y)``, with
``ix = hx >>> 1``, ``iy = hy >>> 1``, ``i = 12 + x + ix`` and
``j = 12 + y + iy``::

    Rp = Wp(i, j)                                 hx and hy even
    Rp = (Wp(i, j) + Wp(i + 1, j) + 1) >> 1       hx odd
    Rp = (Wp(i, j) + Wp(i, j + 1) + 1) >> 1       hy odd

At most one of hx and hy is odd. The cost is exact (19 bits for 512
samples).

The search runs four rounds of a cross pattern. Each round scores its
candidates in the order given and keeps a candidate only if its cost is
strictly lower than the best so far, so ties keep the earlier one.

=====  ===========  =====================================================
Round  Step (half)  Candidates, in order
=====  ===========  =====================================================
1      8            centre, (-8, 0), (+8, 0), (0, -8), (0, +8)
2      6            (-6, 0), (+6, 0), (0, -6), (0, +6) around the winner
3      2            (-2, 0), (+2, 0), (0, -2), (0, +2) around the winner
4      1            (-1, 0), (+1, 0), (0, -1), (0, +1) around the winner
=====  ===========  =====================================================

Rounds 2 to 4 start with the winner's cost as their best. A candidate
with ``|hx| > 16`` or ``|hy| > 16`` is skipped: it is not scored and
cannot win. With no template sample on the partition's side every cost
is zero and the offset stays (0, 0).

The refined vector is ``rmv_p = mv_p + 8 * (hx, hy)``. It keeps the merge
vector's sixteenth-sample phase, moved by the half-sample offset.

Interpolation
~~~~~~~~~~~~~

Each partition's prediction is built from its window with the refined
vector. With ``dix = (rmvx >>> 4) - (mvx >>> 4)``,
``diy = (rmvy >>> 4) - (mvy >>> 4)`` (both in [-8, 8]),
``fx = rmvx & 15`` and ``fy = rmvy & 15``, the sample at ``(x, y)`` is::

    i = 12 + x + dix
    j = 12 + y + diy
    v(c)    = (sum k=0..7 of F[fy][k] * Wp(c, j - 3 + k)) >>> 2
    Pp(x,y) = clip(-32768, 32767, (sum k=0..7 of F[fx][k] * v(i - 3 + k)) >>> 6)

The vertical pass comes first. ``v`` lies in [-6138, 22506], so it fits in
signed 16 bits. The horizontal sum shifted lies in [-16880, 33247] and is
limited to signed 16 bits, which acts only when one phase is 8 and the
other 7, 8 or 9, with extreme samples. F is the 16-phase luma
interpolation table of the Versatile Video Coding standard (ITU-T H.266,
luma sample interpolation filtering process):

=====  ======================================
Phase  Coefficients F[phase][0..7]
=====  ======================================
0      0, 0, 0, 64, 0, 0, 0, 0
1      0, 1, -3, 63, 4, -2, 1, 0
2      -1, 2, -5, 62, 8, -3, 1, 0
3      -1, 3, -8, 60, 13, -4, 1, 0
4      -1, 4, -10, 58, 17, -5, 1, 0
5      -1, 4, -11, 52, 26, -8, 3, -1
6      -1, 3, -9, 47, 31, -10, 4, -1
7      -1, 4, -11, 45, 34, -10, 4, -1
8      -1, 4, -11, 40, 40, -11, 4, -1
9      -1, 4, -10, 34, 45, -11, 4, -1
10     -1, 4, -10, 31, 47, -9, 3, -1
11     -1, 3, -8, 26, 52, -11, 4, -1
12     0, 1, -5, 17, 58, -10, 4, -1
13     0, 1, -4, 13, 60, -8, 3, -1
14     0, 1, -3, 8, 62, -5, 2, -1
15     0, 1, -2, 4, 63, -3, 1, 0
=====  ======================================

Blending
~~~~~~~~

With ``b = min(blend, 4)`` from the command::

    w1 = clip(0, 32, 16 + ((2 * d(x, y)) >>> b))
    w0 = 32 - w1
    out = clip(0, 1023, (w0 * P0 + w1 * P1 + 256) >>> 9)

The ramp from w1 = 0 to w1 = 32 is 1, 2, 4, 8 or 16 samples wide for
b = 0 to 4.

Outputs
~~~~~~~

Units leave in command order. The prediction of a unit is W * H / 4
beats in raster order, four samples a beat. Its motion message is two
beats with the refined vectors and the blend parameters. Both formats are
in the interface document.

Pipeline
--------

Four stages overlap and hand units on by valid/ready handshakes, so a
unit never waits on a later one. While the search works on unit n, the
fetch and template units load unit n + 1 and the interpolator and
blender finish unit n - 1.

=================  ==================================  ==================================
Unit (module)      Function                            Memories it uses
=================  ==================================  ==================================
``gpm_cmd``        command skid buffer, queue of       none
                   four, issue to fetch, template and
                   search with the set bit
``gpm_fetch``      one window request a partition,     window banks (write)
                   one beat a cycle into two banks
``gpm_template``   template request, line entry        template store (write), mask
                   lookup, side bits, table writes     tables (read and commit)
``gpm_search``     template copy, ``LANES`` lanes,     template store (read), window
                   adder tree, best-cost compare       banks (read)
``gpm_interp``     vertical then horizontal 8-tap      window banks (read), partition 0
                   filters, four samples a cycle       store (write)
``gpm_blend``      weights, blend, prediction and      partition 0 store (read)
                   motion ports
``gpm_axi``        AXI4-Lite slave, registers, table   none (hands table words to the
                   write assembly                      core side)
``gpm_bank_xbar``  bank group states and the set       window banks, template store port
                   selects for each partition          mux
``gpm_status``     status counters in the core clock   none
                   domain
=================  ==================================  ==================================

Unit n uses set ``n mod 2`` of both partitions and half ``n mod 2`` of the
template store. The set bit is carried with the unit from the command
queue.

Memories
--------

Every macro is single-ported, has no write mask and sits behind a
wrapper (``gpm_sram_256x128``, ``gpm_sram_256x64``, ``gpm_sram_64x256``).
A read presented in cycle t gives data in cycle t + 1.

=================  =======================  =====  ===========================
Group              Macro                    Count  Instances
=================  =======================  =====  ===========================
window banks       ``fakeram_256x128``      16     ``u_win_p{p}_s{s}_b{b}``
partition 0 store  ``fakeram_256x64``       4      ``u_p0s_{k}``
mask tables        ``fakeram_256x64``       2      ``u_mask_{t}``
template store     ``fakeram7_64x256``      1      ``u_tpl_store``
=================  =======================  =====  ===========================

Window banks
~~~~~~~~~~~~

Window row j of partition p, set s, is in bank ``j mod 4``, word
``(j div 4) * 11 + (i div 8)``, samples ``i mod 8`` in slots 0 to 7. An
88 x 88 window uses 242 of the 256 words. A reference beat carries rows
2q and 2q + 1, so it writes one word into bank pair (0, 1) or (2, 3) at
the same address, and the fill runs at one beat a cycle. A 16 x 16 unit
takes 2 x 20 x 5 = 200 beats.

Each group (the four banks of one partition and set) moves through four
states. A group is written only when it is FREE, so back-pressure on the
outputs can stall loading but never overwrite a window in use.

========  ===========================  ============================
State     Entered when                 Port owner
========  ===========================  ============================
FREE      reset, interpolator done     none
FILL      fetch issues the request     fetch (writes)
LOADED    last beat written            search (reads)
SEARCHED  search done with partition   interpolator (reads)
========  ===========================  ============================

There is one set select for each partition at each bank position, and a
crossbar gives the searched partition's four banks to the lanes and the
other partition's to the interpolator. The search may start partition p
of a unit only when that group is LOADED and the other set's group of
partition p is not SEARCHED, that is, when the interpolator has finished
partition p of the previous unit. Without this interlock a 64 x 64 unit
in the interpolator and a small unit in the search would both need the
partition 0 select.

==========  ===========  ===============  ===============================
Unit        Window       Beats a window   Words a bank
==========  ===========  ===============  ===============================
8 x 8       32 x 32      16 x 4 = 64      8 rows x 4 words = 32
16 x 16     40 x 40      20 x 5 = 100     10 rows x 5 words = 50
64 x 64     88 x 88      44 x 11 = 484    22 rows x 11 words = 242
==========  ===========  ===============  ===============================

A mixed sequence shows the hand-over. Take unit n of 64 x 64 in set A and
unit n + 1 of 16 x 16 in set B. The search finishes partition 1 of unit n
while the interpolator still needs about 1,200 cycles for partition 0 of
unit n, and unit n + 1 is already loaded in set B. The search waits at
partition 0 of unit n + 1 until the interpolator releases group (0, A),
then searches it while the interpolator works on partition 1 of unit n.
The fetch of unit n + 2 (set A) waits for the release of group (0, A) and
then of (1, A). With 8 x 8 units every stage is short and the unit rate is
set by the search.

Template store
~~~~~~~~~~~~~~

Half h holds words 32h to 32h + 31. Each word has sixteen 16-bit slots,
bits [9:0] the sample and bit 10 the side bit. The above template (if
available) fills words 0 to W/4 - 1 of the half, row y = -4 first, and the
left template (if available) fills words W/4 to W/4 + H/4 - 1, one row of
four samples (x = -4..-1) after another from y = 0. A 64 x 64 template
fills 32 words. At the start of a unit the search copies its half into the
template register array (512 samples of 11 bits) and releases it, which
frees the store for the next unit's writes. When the search and the
template unit want the store in the same cycle the search reads and the
write waits.

Mask tables
~~~~~~~~~~~

The two tables hold 1,024 line entries of 32 bits, one for each split
mode m and shape code k. Entry (m, k) is in table ``m[5]``, word
``{m[4:0], k[3:1]}``, bits [31:0] for even k and [63:32] for odd k.

=======  =============================================
Bits     Field
=======  =============================================
[4:0]    A, signed
[9:5]    B, signed
[25:10]  C, signed
[31:26]  reserved, written as zero and ignored
=======  =============================================

The template unit reads a unit's entry once, before it requests the
template, and keeps it with the unit for the search and the blender. A
unit therefore uses one whole entry, old or new, whatever the table
writes around it. Writes from AXI4-Lite are assembled into 64-bit words
(see `Registers`_) and committed in a cycle in which the template unit
does not read the tables.

Partition 0 store
~~~~~~~~~~~~~~~~~

The interpolator writes partition 0's prediction (16-bit signed samples,
four to a word) and the blender reads it back as partition 1 arrives.
Sample group g = (y * W + x) / 4 is in macro ``g mod 4``, word ``g div 4``.
The four macros hold 4,096 samples, one 64 x 64 unit.

Clocks and resets
-----------------

=============  ===========================================  ===================
Name           Kind                                         Period, base/final
=============  ===========================================  ===================
``clk``        core clock                                   925.9 / 888.9 ps
``axi_clk``    half of ``clk``, same source, rising edges   1851.9 / 1777.8 ps
               aligned
``rst_n``      core reset, asynchronous at the pin, low
``axi_rst_n``  AXI reset, asynchronous at the pin, low
=============  ===========================================  ===================

The clocks are synchronous, so paths between them are timed and carry no
synchroniser. Each reset goes through a two-flop synchroniser of its own
domain (``gpm_reset_sync``) and then resets the control registers of that
domain synchronously, because the ASAP7 scan flip-flops have no reset pin.
Data and pipeline registers, which are always loaded before use, have no
reset. A reset acts at the third edge of its clock after the pin falls.
Until then the ports of that domain work as before, and whatever they take
is cleared by the reset.

What each reset alone does:

=============  ==============================================================
Reset          Effect
=============  ==============================================================
``rst_n``      Clears the command queue, every unit in flight, the bank
               group and template half states, the status counters and all
               port handshakes. Requests issued before the reset are
               forgotten, so the reference cache and the template source
               must be reset with the core. The mask tables keep their
               contents. ``cmd_ready``, ``ref_rsp_ready`` and
               ``tpl_rsp_ready`` are low, and no output is valid, while the
               reset acts. From the third or fourth ``clk`` edge after the
               pin falls, whichever is an ``axi_clk`` edge, the AXI write
               channel holds ``axi_awready`` and ``axi_wready`` low, and a
               table write waiting for its commit is answered with SLVERR.
``axi_rst_n``  Clears the AXI registers (CONTROL.ENABLE returns to 0, so
               ``cmd_ready`` falls), the half-assembled table word and any
               AXI transaction. Units already accepted finish normally. A
               table word already handed to the core side may or may not be
               committed.
=============  ==============================================================

Minimum reset lengths are set by the synchroniser (two cycles), one cycle
of synchronised reset, and the other domain seeing it: the AXI side samples
the core's reset at its own edges, so the core's reset must last two
``clk`` cycles after synchronisation.

=============  =====================  =====================================
Reset          Minimum low time       Why
=============  =====================  =====================================
``rst_n``      8 ``clk`` cycles       2 to synchronise, 2 for the AXI side
                                      to see it, margin for the edge phase
``axi_rst_n``  4 ``axi_clk`` cycles   2 to synchronise, 1 of reset, margin
=============  =====================  =====================================

After a reset ends, every port may be used in the first cycle that its
ready is high.

Search cycle count
~~~~~~~~~~~~~~~~~~

A round reads the union of its candidates' footprints once. It walks the
above template word by word in bands of four window rows, one word a bank
a cycle, and then the left template band by band. The words land in a
buffer of eight words a bank. The 32 lanes work as two halves of four rows
by four columns, so one job scores a template tile for two candidates (or
two tiles of the centre in round 1), and a carry-save tree feeds one
accumulator a candidate. The reads run ahead of the lanes, held back only
by the oldest word that a waiting job still needs. The loop from the last
bank read of a round to the first read address of the next is 9 cycles
(2 of read latency, 1 of buffer, 5 of pipeline, 1 of address). The
template copy overlaps the first reads, and partition 1's first round
starts reading during partition 0's last compare.

Measured search times at ``LANES`` = 32, 2,000 units a shape with both
templates, covering every column alignment, from the search engine's
unit bench (``stat_cycles``, ``make search-lanes``):

=============  =============  ===========
Shape          Mean (cycles)  Worst
=============  =============  ===========
8 x 8          168            175
16 x 16        235            243
64 x 64        668            694
=============  =============  ===========

The workload run (48 consecutive 16 x 16 units) gives a longest interval
of 267 cycles between the last prediction beats of consecutive units and
a longest search of 247 cycles, within the 288-cycle budget.

``LANES`` may be 24 or 32, and the search engine's elaboration check stops
a simulation at any other value. At 24 lanes a job can span nine reads, so
the buffer holds 16 words a bank. Above 32 lanes the window word reads
bound every round, so the search time hardly falls. The throughput budget
is judged at 32 lanes with the search share scaled by ``LANES`` / 32, so
the longest interval plus the longest search times (``LANES`` / 32 - 1)
must stay within 288 cycles. The workload run gives, for the other lane
counts on a copy of the RTL:

=====  ==============  ================  ==================
LANES  Longest search  Longest interval  Scaled to 32 lanes
=====  ==============  ================  ==================
24     308             325               248
32     247             267               267
40     238             258               317.5
48     237             257               375.5
=====  ==============  ================  ==================

Only 24 and 32 lanes meet the budget.

Size and LANES
~~~~~~~~~~~~~~

Synthesis of the whole design at ``LANES`` = 32 gives 120,889 cells and
15,522 um2 of cell area, against the plan's estimate of 50,000 cells. The
search engine (49,216 cells) and the interpolator (39,911) are the largest
units, and the template register array alone is 5,632 flops. The run
record "Synthesis cells by unit" gives every unit.

The search engine was synthesized once more at ``LANES`` = 24, by a
parameter override with the rest of the design unchanged. The result is
larger, not smaller:

=====  ============  ============  ======  ===============
LANES  Search cells  Design cells  Flops   Cell area (um2)
=====  ============  ============  ======  ===============
32     49,216        120,889       19,175  15,522.0
24     59,594        131,267       21,583  16,911.3
=====  ============  ============  ======  ===============

At 24 lanes the 16-word search buffer adds 2,560 flops in its four banks,
and the three-column tiles widen the sequencer's tile and column
registers. The smaller lane array does not make up for either. ``LANES``
therefore stays at 32, which also meets the throughput budget.

Die
~~~

The outline is frozen at RTL freeze at 358.516 x 256.240 um (91,866 um2,
1.40 : 1), with a 5 um margin round the core. It was sized once from the
first full synthesis: 28,241 um2 of macros and 16,385 um2 of cells, each
flop counted at its scan twin's size, at 52% starting utilisation and an
aspect ratio of 1.4. The floorplan takes the outline as fixed figures and
only reports the starting utilisation against it, so a later synthesis can
move that figure but never the outline. The floorplan check fails a die
larger than 91,870 um2.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 02367ec. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, and its commit
names that reason. Commit f4971ff is the one such change so far: it mends
the phase-10 filter row, the search's first round after power-up and the
lane-count check, each named by its failing test. The bench and coverage
bars are held in CI from the freeze on.

Clock trees
~~~~~~~~~~~

Both trees start at their south pins, which sit at the middle of the bank
columns. Clock buffers are SLVT (``BUFx4`` to ``BUFx24``), although LVT is
the primary flavour, because the LVT tree was longer than the insertion
limit allows. Clock wires are estimated on M5.

The ``clk`` tree is a placed trunk with the tree builder run below it.
The flops of ``clk``, free or gated, are divided into 16 tap regions of
about 1,190 flops each by halving their spread, four regions to a
quadrant. A ``BUFx24`` at the pin drives a ``BUFx24`` at the middle of the
flops, which drives one ``BUFx24`` for each quadrant, and each quadrant
buffer drives the ``BUFx24`` taps of its four regions. Every trunk buffer
after the first is placed at the flop nearest the centroid of the flops
that it serves, so that none lands on an SRAM. The tree builder's wire
repair adds a buffer halfway along each long trunk wire.

Each clock gate is copied into every region that holds some of its flops,
and each copy is placed among its own flops there. A tap drives one
``BUFx16f`` for the free flops of its region and one ``BUFx16f`` for each
group of at most 6 nearby gates, placed among them. The tree builder then builds a tree below
each of those free-flop buffers and below each gate, with clusters of at
most 16 flops within 30 um. No gate sits in a tree that the builder made,
so the builder never delays free branches to match gated ones. Leaf
buffers with a flop more than 20 um away are split, a copy of the buffer
taking half of the flops, up to three times.

The SRAM clock pins are taken off the tree before it is built, because the
tree builder would give the macros a tree of their own. Each SRAM is
clocked by a ``BUFx16f`` at its pin, which drives the pin's 25 fF, fed by
a ``BUFx16f`` at the nearest tap.

The branches are then levelled at the slow corner. A branch is the free
flops of a tap, the flops of one gate copy, or one SRAM. Each branch whose
mean arrival is at least 30 ps earlier than the latest branch's gets LVT
``BUFx4`` delay cells at its head, as many as fit in the gap, until no
branch is that far behind. The ``axi_clk`` tree is built by the tree
builder from its pin, and delay cells at the pin bring its mean arrival to
within 15 ps of the ``clk`` tree's at the slow corner.

=====================================  ==========
Target                                 Limit
=====================================  ==========
Insertion delay, ``clk`` and            350 ps
``axi_clk``, every corner
Skew over every register and SRAM      80 ps
clock pin of ``clk``, every corner
Mean ``axi_clk`` arrival against       20 ps
``clk``, every corner
=====================================  ==========

The SRAM inputs need 50 ps of hold, which hold cells supply. Hold repair
may use the ``HB1xp67`` to ``HB4xp67`` delay cells, which are barred from
every other repair.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The parent feeds the block from its bump array, which lies on a 40 um
square grid centred on the die, VDD and VSS alternating like a
checkerboard. Each bump has a 16 um pad that joins the M9 straps of its
own rail beneath it, at the pad's centre line. The static drop is judged
with the grid fed only at those points, never along whole straps, and must
stay within 3% of the supply (21 mV) on each rail. The array gives each
rail 48 bumps.

The block draws about 157 mW, or 224 mA a rail at 0.7 V, of which the
SRAMs take about 120 mW (power check of run F, an estimate on the SRAMs'
typical views). That is 4.7 mA a bump on average, but the window banks
draw 7.9 mA each from 16.7 um wide columns, and a bank column that no
bump covers must be fed sideways. The grid is therefore a mesh on both
power layers:

========================  ======================================  ===================
Layer                     Shapes                                  Each rail
========================  ======================================  ===================
M1, M2                    0.018 um followpins on every row        rails only
M8                        0.22 um strips on every rail line,      0.98 ohm/sq across
                          0.27 um apart, nets alternating, over
                          rows and SRAMs alike
M9                        0.96 um straps, 0.5 um apart, 2.92 um   1.22 ohm/sq along
                          pitch a rail, nets alternating
========================  ======================================  ===================

M8 runs parallel to the rails, so each strip lies on a rail of its own
net and never covers a rail of the other net. The rails join the M9
straps through stacked vias two cuts wide at every crossing, which pass
through the M8 strip of their net. Each SRAM's M4 supply pins join the M9
straps over it through stacks four cuts wide. The stacks whose M8 landing
would fall between strips or on the other net's strip are removed, about
two thirds of them. Each window bank keeps over 100 stacks on VDD and each
smaller SRAM over 50 (floorplan of this revision). M9
straps stay under 1.0 um wide, which keeps their spacing rule at 0.5 um,
and four cuts keep each stack's M7 landing under the 0.64 um width that
the rules allow on M7. M3 to M7 carry no straps.

A trial of this grid on run F's routed database, with that run's power,
read 2.9% on VDD at the worst cell and 0.4% on average, against 54.7%
with run F's own grid. That grid had M9 straps on an 8 um pitch and M8
only over the SRAMs, so the bank columns outside a bump's pad were fed
only along their own M9 straps.

Modes
-----

``func`` runs both clocks at their periods. ``shift`` holds ``scan_en`` at
1 and runs both clocks at 10 ns. Every clock gate's test enable is
``scan_en``. There are eight scan chains in the ``clk`` domain and one in
the ``axi_clk`` domain, and no chain mixes clocks.

Registers
---------

The register map is in the interface document. Table entries are written
as 32-bit words, an even shape code first. The even half is held with its
word address and answered one ``axi_clk`` cycle after the later of its
address and data handshakes, once the previous response has been taken.
The odd half commits both halves in one macro write and is answered after
the commit. An odd half with no held even half for the same word is
answered SLVERR and writes nothing. An SLVERR answer leaves a held even
half held.

Unit interfaces
---------------

Every unit runs on ``clk`` with the synchronous reset ``rst`` (active
high) from the core synchroniser, except ``gpm_axi``, which runs on
``axi_clk`` with ``axi_rst``. Types are in ``gpm_pkg``. A stream is a
valid/ready pair with its payload. Window bank reads give their data two
cycles after the address (macro, then the crossbar's register). Template
store, mask table and partition 0 store reads give it one cycle after.

``gpm_cmd``

.. list-table::
   :widths: 40 8 52
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``enable``
     - in
     - CONTROL.ENABLE
   * - ``cmd_*``
     - --
     - command port (skid buffer inside)
   * - ``fetch_*`` (issue_t)
     - out
     - stream to the fetch, in order
   * - ``tpl_*`` (issue_t)
     - out
     - stream to the template unit, in order
   * - ``srch_*`` (issue_t)
     - out
     - stream to the search. Taking it frees the queue entry.
   * - ``unit_done``
     - in
     - pulse from the blender, last beat sent
   * - ``busy``
     - out
     - units accepted and not yet done

``gpm_fetch``

.. list-table::
   :widths: 40 8 52
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``fetch_*`` (issue_t)
     - in
     - units from the queue
   * - ``ref_req_*``, ``ref_rsp_*``
     - --
     - reference port
   * - ``grp_free[1:0][1:0]``
     - in
     - bit 2p + s, group (p, s) is FREE
   * - ``fill_start``, ``fill_done``, ``fill_part``, ``fill_set``
     - out
     - group state changes
   * - ``win_we``, ``win_part``, ``win_set``, ``win_pair``, ``win_addr[7:0]``, ``win_wdata[255:0]``
     - out
     - one beat into banks 2*pair and 2*pair+1

``gpm_template``

.. list-table::
   :widths: 40 8 52
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``tpl_*`` (issue_t)
     - in
     - units from the queue
   * - ``tpl_req_*``, ``tpl_rsp_*``
     - --
     - template port
   * - ``ts_we``, ``ts_addr[5:0]``, ``ts_wdata[255:0]``
     - out
     - template store write
   * - ``ts_wgrant``
     - in
     - the write is taken this cycle
   * - ``half_loaded[1:0]``
     - out
     - bit h, a level that is high from when half h holds a whole
       template until ``half_release[h]``
   * - ``half_line[1:0]`` (line_t)
     - out
     - element h, the line entry of half h
   * - ``half_release[1:0]``
     - in
     - pulse from the search after its copy
   * - ``mt_ce[1:0]``, ``mt_we[1:0]``, ``mt_addr[7:0]``, ``mt_wdata[63:0]``
     - out
     - mask table port
   * - ``mt_rdata[1:0][63:0]``
     - in
     - mask table read data
   * - ``tbl_req``, ``tbl_addr[8:0]``, ``tbl_data[63:0]``
     - in
     - table word from the AXI side, level
   * - ``tbl_ack``
     - out
     - level, high after the commit until ``tbl_req`` falls, with no
       reset

``gpm_search``

.. list-table::
   :widths: 40 8 52
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``srch_*`` (issue_t)
     - in
     - units from the queue
   * - ``half_loaded``, ``half_line``, ``half_release``
     - --
     - template halves, as for the template unit
   * - ``ts_re``, ``ts_raddr[5:0]``
     - out
     - template store read, wins over writes
   * - ``ts_rdata[255:0]``
     - in
     - template store data, slot k in bits [16k+15:16k]
   * - ``grp_ok[1:0][1:0]``
     - in
     - bit 2p + s, group (p, s) LOADED and partition p free of the
       interpolator
   * - ``srch_done``, ``srch_part``, ``srch_set``
     - out
     - pulse, group goes to SEARCHED
   * - ``win_re[3:0]``, ``win_raddr[3:0][7:0]``, ``win_part``, ``win_set``
     - out
     - bank reads of the searched group
   * - ``win_rdata[3:0][127:0]``
     - in
     - two cycles after the read
   * - ``res_*`` (result_t)
     - out
     - one result a partition, partition 0 first
   * - ``stat_valid``, ``stat_cycles[15:0]``
     - out
     - search time of the unit just finished

``gpm_interp`` and ``gpm_blend``

.. list-table::
   :widths: 40 8 52
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``res_*`` (result_t)
     - in
     - search results
   * - ``rel_valid``, ``rel_part``, ``rel_set``
     - out
     - pulse, group goes to FREE
   * - ``win_re[3:0]``, ``win_raddr[3:0][7:0]``, ``win_part``, ``win_set``
     - out
     - bank reads, as for the search
   * - ``win_rdata[3:0][127:0]``
     - in
     - two cycles after the read
   * - ``p0w_we[3:0]``, ``p0w_addr[7:0]``, ``p0w_data[63:0]``
     - out
     - partition 0 store writes (interpolator)
   * - ``p0r_re[3:0]``, ``p0r_addr[7:0]``
     - out
     - partition 0 store reads (blender)
   * - ``p0s_rdata[3:0][63:0]``
     - in
     - partition 0 store data
   * - ``bu_*`` (blend_unit_t)
     - --
     - interpolator to blender, when partition 1 starts, with both
       offsets
   * - ``p1_valid``, ``p1_ready``, ``p1_data[63:0]``
     - --
     - interpolator to blender, four partition 1 samples a beat in
       raster order
   * - ``pred_*``, ``mv_*``
     - --
     - output ports (skid buffers inside)
   * - ``unit_done``
     - out
     - pulse on a unit's last prediction beat

``gpm_axi``

.. list-table::
   :widths: 40 8 52
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``axi_*``
     - --
     - AXI4-Lite port
   * - ``enable``
     - out
     - CONTROL.ENABLE
   * - ``tbl_req``, ``tbl_addr``, ``tbl_data``, ``tbl_ack``
     - --
     - table word hand-over
   * - ``core_rst``
     - in
     - core synchronised reset, for the ready hold and the SLVERR on an
       aborted commit
   * - ``units``, ``search_last``, ``search_max``, ``busy``
     - in
     - status from the ``clk`` domain
   * - ``search_clear``
     - out
     - level for one ``axi_clk`` cycle

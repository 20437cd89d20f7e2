Synthesis cells by unit
=======================

Cells are counted after mapping, before the units are flattened. The
top's row holds the reset synchronisers, wrappers and glue at the top
level. Area includes the macros. Every synthesis rewrites this table
with scripts/cell_table.py and keeps the sections below it.

=============  ======  ==========  ======
Unit           Cells   Area (um2)  Macros
=============  ======  ==========  ======
bannu_gpm      109     27677.1     23
gpm_axi        798     100.3       0
gpm_bank_xbar  7185    833.0       0
gpm_blend      15878   1764.2      0
gpm_cmd        2204    324.3       0
gpm_fetch      2127    280.6       0
gpm_interp     40406   4800.1      0
gpm_search     49693   7087.3      0
gpm_status     518     60.7        0
gpm_template   3737    459.4       0
total          122655  43386.8     23
=============  ======  ==========  ======

Lane count
----------

You can synthesize the search engine at another lane count with
``SYNTH_LANES``. The script then elaborates ``gpm_search`` a second time
with that ``LANES`` value and puts it in place of ``u_search``, while the
rest of the design, including the AXI lane register, stays as it is. Give
such a run its own folder and table, for example::

    SYNTH_LANES=24 SYNTH_OUT=build/lanes24/synth \
    SYNTH_TABLE=build/lanes24/synth_cells.rst yosys -c flow/synth.tcl

with the settings of ``flow/config.mk`` in the environment, as make
exports them. Both runs below used the present synthesis script.

=====  ============  ============  ======  ============  ===========
LANES  Search cells  Design cells  Flops   Cell area     Area with
                                           (um2)         macros (um2)
=====  ============  ============  ======  ============  ===========
32     49,216        120,889       19,175  15,522.0      43,182.3
24     59,594        131,267       21,583  16,911.3      44,571.6
=====  ============  ============  ======  ============  ===========

The 24-lane design is 10,378 cells (8.6%) and 1,389 um2 larger, not
smaller. Every lane count other than 32 needs the 16-word search buffer,
which adds 2,560 flops in its four banks, and the three-column tiles
widen the sequencer's tile and column registers. The smaller lane array
does not make up for either, so ``LANES`` stays at 32. Lane counts of 40
and 48 were not synthesized. Flops are counted in the flat netlist.

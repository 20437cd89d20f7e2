BANNU-GPM hand-off views
========================

These views of ``bannu_gpm`` were written by ``make views`` from
``@DATABASE@``, whose core clock is timed at @PERIOD@ ps. You read them
with the specification's integration notes, which give the pin sides,
budgets, clocks and supply plan.

=========================  ==================================================
File                       Content
=========================  ==================================================
``bannu_gpm.gds``          Layout, with the SRAMs as empty cells to be merged
                           from their own views
``bannu_gpm.lef``          Abstract, with every occupied layer blocked
``bannu_gpm.v``            Netlist without fill and taps
``bannu_gpm_slow.lib``     Timing model at SS, 0.63 V, 100 C
``bannu_gpm_typical.lib``  Timing model at TT
``bannu_gpm_fast.lib``     Timing model at FF
``bannu_gpm_CORNER.spef``  Parasitics, one extraction for every corner
``bannu_gpm_func.sdc``     Functional constraints as the timer reads them
``bannu_gpm_shift.sdc``    Scan shift constraints as the timer reads them
=========================  ==================================================

Each timing model was written in an OpenROAD session with that corner
alone, from the functional constraints without a driving cell on any
input. The models therefore keep each corner's own clock-to-output, and
carry no port driver of their own. The kit has one set of extraction
rules, so each corner's SPEF is the same file.

Note that the SRAMs have typical-only timing views. Every arc that passes
through an SRAM is therefore an estimate at the slow and fast corners,
derated by 10% instead of 5% in the constraints.

Sign-off of run F
=================

``signoff run signoff/bannu_gpm.toml --record`` (signoff 1.6d) judged run
F's GDS and final database, both modes, in 39 minutes. The command ran at
commit 8462da4 with the pending list of that time, so checks whose only
failure was a stale pending row are shown here as passed. ``runs/signoff.csv``
holds the run's main figures and is written by ``--record``.

The bench fix of commit d2f4e35 came after this run, and the ``structure``
and ``crossings`` allowances of commit 1643174 too. Each was then judged
in a run of its own (``--only gatesim`` and ``--only structure,crossings``),
where the check passed.

=============  ========  ==================================================
Check          Verdict   What was seen
=============  ========  ==================================================
lock           pass
design         pass      14 of 14
bench          pass      16 of 16
coverage       pass      lines 100%, branches 99.8%
mutants        pass      26 of 30, 15 of 20
gatesim        pass      24 of 24 runs after the bench fix; before it, a
                         random start showed a valid beat in reset
size           pass      116,301 synthesized cells
equiv          pass      final netlist equal to the synthesized one
rtl            open      1,133 registers differ over random cycles,
                         with re-encoded state machines unpartnered
structure      pass      after 94 constant or unread ports were listed
crossings      pass      after the shift-mode entry was dropped
placement      pass
macros         pass
grid           pass
routing        open      29 of 33 items fail, the router's markers
antenna        pass
power          pass      157.2 mW at TT on the workload run (estimate,
                         SRAMs from Liberty and their stated power)
ir             open      54.7% on VDD, 46.6% on VSS, worst at SRAMs
drc            open      12 rules that stock blocks do not break
lvs            open      274 shorts
corners        pass
parasitics     pass
slack          open      setup -20.4 ps (SS), hold -13.2 ps (FF)
clocks         open      clock pin slew 95.7 ps at TT, limit 60 ps
electrical     open      7.1 ns slew on the 47 tied outputs
sdc            pass
constrained    pass
exceptions     pass      6 exceptions, 8 endpoints
goals          pass      267 cycles against 288
record         pass      figures written
=============  ========  ==================================================

The supply drop averages 17.9 mV (2.6%) on VDD, while the worst instance,
an SRAM, sees 383 mV, so the drop is the SRAMs' own connection to the
straps rather than the bump pitch::

   Average IR drop  : 1.79e-02 V
   Worstcase IR drop: 3.83e-01 V

Supply grid trials
==================

Run F's sign-off read a static drop of 54.7% on VDD and 46.6% on VSS,
worst at the SRAMs, against 3% a rail. Its grid had 1.2 um M9 straps on an
8 um pitch a rail and M8 straps only over the SRAMs.

The trials rebuilt the grid on run F's routed database in an OpenROAD
session (``pdngen`` and the strip script, then ``analyze_power_grid``),
with each instance's power taken from run F's power check and the feed
points of the bump rule in the specification. They are design trials, not
sign-off figures. The first trials ran with about 8% of the power missing
(instance names with escaped brackets were not matched), which the table
marks.

Diagnosis
---------

The SRAMs' supply pins did reach the M9 straps: the worst bank,
``u_win_p1_s0_b0``, had 64 stacks on VDD. Denser M9 alone (G3) halved the
drop but left the SRAM columns that no bump pad covers at 25% and more,
because they were fed only along their own M9 straps from the centre band,
up to 85 um away. With M8 only over the SRAMs, no layer carried current
sideways across the channels between bank columns.

An M8 strap of one net over the rows covers rails of the other net, so
``pdngen`` cannot lay M8 across the rows. The fix lays a 0.22 um M8 strip
on every rail line, on the rail of its own net, over rows and SRAMs alike.
The rail stacks pass through the strip of their own net. Over an SRAM the
stacks whose M8 landing would fall off a strip of their own net are
removed.

Trials
------

=====  ====================================================  ========  ==========
Trial  Grid                                                  VDD drop  Power
=====  ====================================================  ========  ==========
F      run F: M9 1.2 / 8 um, M8 over SRAMs                   54.3%     144 mW (a)
G3     M9 1.2 / 4 um, M8 over SRAMs                          27.5%     144 mW (a)
G5     M9 1.2 / 4.4 um, no M8                                32.6%     144 mW (a)
G5s    G5 with M8 strips on the rails and on each SRAM's      24.9%     144 mW (a)
       own pins, which end at the SRAM edges
G6     G5 with M8 strips 0.20 um on every rail line          2.90%     144 mW (a)
G7     G5 with M8 strips 0.22 um                             3.09%     157 mW
G8     G7 with SRAM stacks four cuts wide                    3.14%     157 mW
G9     G8 with M9 0.96 / 2.92 um                             2.88%     157 mW
=====  ====================================================  ========  ==========

(a) About 8% of the instance power missing, as explained above.

G7 read 1.73% on VSS. In G9 the cells carry 0.37% on average and 1.05% at
the 99th percentile, and the worst point is a row of cells at
(116, 91 um), just above the south-west bank pair, where the clock delay
buffers sit. No SRAM is among the worst points any more.

The flow takes G9: M9 straps under 1.0 um keep their spacing at 0.5 um,
and SRAM stacks four cuts wide keep the M7 landing under the 0.64 um width
limit that run F broke 109 times. The sign-off figure comes from the next
full run on the new placement.

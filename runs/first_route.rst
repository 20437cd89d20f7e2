First route
===========

Run F took the clock tree database of commit 8124796 through global
route, detailed route, fill, extraction and GDS (flow of commit ae48605
with the end iteration of the following commit). Detailed routing ran at
8 threads with fill and decap cells placed beforehand.

Detailed routing
----------------

The router's first iteration took 39 minutes, 38 GB and left 54,839
violations. The second took 52 minutes and left 11,818, where the run
stopped so that every check gets a first figure::

   [INFO DRT-0199]   Number of violations = 54839.
   [INFO DRT-0199]   Number of violations = 11818.
   droute: done in 5839 s

============================  =====
Violation                     Count
============================  =====
Short                         4,080
End-of-line keep-out          3,964
Metal spacing                 1,480
Recheck                       1,139
End-of-line spacing           918
Cut spacing                   230
Cut short                     7
============================  =====

Of the markers, 5,425 are on M3 and 5,255 on M2. Most lie in the centre
band between the two rows of window banks, where the search and
interpolator logic packs between the SRAMs' pin edges: the 50 um squares
around (150, 100), (100, 100) and (200, 100) hold 5,296 of them. Global
route read only 18.1% of the resources used with a 0.25 adjustment on
every layer, so it did not see the local demand on M2 and M3.

Timing after extraction
-----------------------

================  ============  ============
Corner            Setup WNS     Hold WNS
================  ============  ============
slow and fast     -20.4 ps      -13.2 ps
================  ============  ============

These come from the flow's own report with both corners loaded (TNS
-257.3 ps setup, -364.8 ps hold) and are not sign-off figures.

Next
----

Raise the global route adjustment on M2 and M3 so that global route sees
the band's demand, spread the band's cells with a lower placement density
there, and give the router its full iteration count in a run started at
the beginning of a session.

.. ----------------------------------------------------------------------------
.. T16-top-route.rst  Less M2 and M3 at global route, hold repair in rounds
.. ----------------------------------------------------------------------------

==============================================================
T16: less M2 and M3 at global route, hold repair in rounds
==============================================================

T15R showed that the top's detailed route, at about 70,000 violations after
its first iteration, would take four to five hours. T16 moves wire off M2
and M3 at global route and runs the global route stage with its own timing
repair (``grt_repair.tcl``) on the top for the first time, from T15C's tree.

Where T15R's first iteration left its violations
================================================

T15R's first iteration, from T15G's global route (the platform's 25% on
every layer but M6):

======  =========  =======================================================
Layer   Wire (um)  Violations after the first iteration
======  =========  =======================================================
M2      506,759    34,299 (eolKeepOut 15,345, Recheck 8,543, Short 5,697,
                   EOL 3,287, spacing 1,427)
M3      542,910    14,757
M4      530,358    9,014
M5      182,739    2,908
M6      508,332    5,254
M7       36,691      807
======  =========  =======================================================

Half the violations lay on M2, and the vertical layers above M3 carried a
third of M3's wire (M5) or less (M7). The partition, where M2 had the same
share, routes with less capacity on M2 and M3 (``grt_layers.tcl``).
``grt.tcl`` now sets the top's adjustments to 0.50 on M2, 0.35 on M3, 0.20
on M4, 0.15 on M5 and M7, and keeps 0 on M6.

Global route with the new adjustments
=====================================

Two routes of T15C's tree ran side by side on eight threads each, both with
the hook: T16A with the platform's adjustments (T15G's settings), T16B with
the new ones. Both routed without overflow:

=======  =================  =================
Layer    T16A usage         T16B usage
=======  =================  =================
M2       941,417 (11.44%)   723,517 (13.26%)
M3       893,462 (8.89%)    834,114 (9.92%)
M4       854,451 (10.87%)   1,012,214 (12.66%)
M5       317,681 (4.13%)    419,681 (4.85%)
M6       927,960 (9.73%)    982,100 (10.30%)
M7       75,582 (1.06%)     87,632 (1.07%)
Total    4,010,553          4,059,258
=======  =================  =================

T16B's M2 demand fell by 23%, and M4 and M5 took it up; the demand rose by
1.2% and the wire from 2.553 m to 2.591 m. Global routing took 43 minutes
in T16A (10 extra iterations) and 50 in T16B (14; 43 minutes when it ran
alone as T16C). Before repair T16B read -36.8 ps setup (41 endpoints)
against T16A's -30.5 ps (25), and -24.8 ps hold (735 endpoints under the
5 ps margin) against -24.3 ps (746).

The hook's setup repair took T16A to -14.6 ps (one endpoint,
``u_port7/cfg_link_enable``) and T16B to +0.5 ps, in two minutes each.

Hold repair that did not end
============================

In both runs ``repair_timing -hold`` brought the total shortfall from about
-3,250 ps down to -155 ps within its first pass over the endpoints (about
370 and 390 endpoint repairs) and then stalled: about twenty endpoints, the
worst ``u_final.g_port[3].u_link.near_data[96]`` at -8.5 ps, took one
buffer each in every further pass and gained nothing (T16A: 200 more
buffers, 754 in all, total still -155.4 ps; T16B the same). The command goes
on while a pass inserts any buffer, and counts its passes by endpoint, so it
would have run to its default pass limit. Both runs were stopped, and
neither wrote a database.

``grt_repair.tcl`` now repairs hold in rounds: each round gives
``repair_timing -hold`` as many passes as there are short endpoints, and the
rounds stop once a round gains less than a tenth of the shortfall, or after
four. On a copy of the partition's tree with an 8 ps margin (scratch, one
thread) the first round mended all 1,326 endpoints (hold -5.5 to +7.3 ps,
575 s), as the single command had.

The global route stage again from T15C with the new adjustments and the
rounds (T16C, ``make top-grt`` on eight threads, alone on the machine):
pin access 11 minutes, global routing 43 minutes with no overflow after 14
extra iterations, the hook 44 minutes; 1 h 43 min and 10.2 GB in all.

=============================  ================================================
Hook step                      T16C
=============================  ================================================
Before repair                  setup -36.8 ps (41 endpoints), hold -24.8 ps
Setup repair (2 min)           +0.5 ps: 11 buffers, 33 cells resized (32 to a
                               faster Vt)
Hold round 1 (735 passes)      735 endpoints 6,045.6 ps short of 5 ps, left 76
                               (430.4 ps short); 917 buffers, stalled at
                               -8.5 ps from about the 390th pass as in T16A
                               and T16B: the progress table's total stayed
                               at -155 ps over the last 345 buffers
Hold round 2 (76 passes)       none left below 5 ps; 82 buffers, 250 s
Legalisation                   123,638 cells, at most 18.9 um moved
After incremental routing      setup +0.6 ps, hold +2.5 ps (global-route
                               parasitics), no overflow
=============================  ================================================

Round 2 mended in 76 passes what round 1 had not mended in its last 345
(why the first call stalls was not found). The buffers that round 1 added
after its stall stay in the design, about 0.3% of the top's cells.

Read in a scratch session on one thread with the global-route parasitics
(``grt_read``: the flow's libraries and constraints, propagated clocks):

=============================  ================================================
Figure                         T16C, global-route parasitics
=============================  ================================================
Setup (SS)                     +0.58 ps at ``u_final.u_fset.g5_word0[73]``;
                               no endpoint below 0 at either corner; next a
                               clock gate enable (+1.9 ps) and
                               ``u_port4/txq_data[12]`` (+2.9 ps)
Hold (FF)                      +2.45 ps at a local-set SRAM address pin
                               (``g_bank[3]`` ``addr_in[4]``); next
                               ``u_ingress.in_row`` (+4.2 ps)
Other clocks                   every rx and tx clock group over +225 ps
core_clk at the partition      289.2 to 290.6 ps late and 171.3 to 172.2 ps
pins (SS)                      early, against the plan's 300 ps
=============================  ================================================

This is the first read of the top at global route with every endpoint met
at both corners, and the first with the partition pins under the plan's
300 ps (T12G read 300.7 to 303.4 ps). Timing is met as far as global-route
parasitics tell, so the detailed route started from T16C.

Detailed route (T16R)
=====================

``make top-route`` from T16C on fourteen threads, with nothing else on the
machine: pin access and track assignment about 8 minutes, then the first
iteration ended after 1 h 27 min at a peak of 38.3 GB (T15R: 1 h 22 min,
37.2 GB):

==============  ==================  ==================
After first     T15R (from T15G)    T16R (from T16C)
iteration
==============  ==================  ==================
Violations      70,392              61,634
on M2           34,299              24,524
on M3           14,757              11,676
on M4            9,014              11,978
on M5            2,908               3,256
on M6            5,254               5,669
Wire on M2      506,759 um          405,751 um
Wire on M4      530,358 um          593,886 um
Wire on M5      182,739 um          236,127 um
==============  ==================  ==================

Its tenths ran as T15R's did (10% after 3 min 35 s with 673 violations
against 6 min 10 s with 810; 80% after 58 min 54 s with 39,360 against
55 min 51 s with 44,496), so the new adjustments took 12% off the
violations and a third off M2's but none off the time. The router writes
its per-iteration violation report only after the second iteration, and the
second iteration, which would have ended more than an hour later, was
stopped early since it could not end in the time left. No routed database
or violation report was written.

What limits the route
=====================

The first iteration walks the whole die in about 85 minutes however many
violations it leaves, and the later ones depend on how many. The partition
went from 11,404 after its first iteration to 32 after its fourth; the top,
from five to six times as many, would need four to five hours on this
machine, which needs the whole of its memory and cores for it. Where the
violations lie is not yet known: the report after the second iteration,
or a first iteration run alone with ``-droute_end_iter 1`` and
its database read, shows that. The global route points to one zone. Its
guides on M2 to M4 (``route.guide`` of T16C), summed by length over tiles of
100 by 30 um, give the median tile 2,540 um, while the six tiles of x = 700
to 900 um, y = 0 to 90 um, the dense logic between the south pins and the
final set's SRAMs, hold 31% of the die's 2.04 m; the two fullest hold
146,517 and 143,491 um, 66% and 64% of the raw track length of M2 to M4 in
a tile (scratch count, guides count whole grid cells). Standard cells
cover 35.9 to 53.9% of the area of the four lower ones of those tiles
(x = 700 to 900 um, y = 0 to 60 um) in T16C's database, against 16.0% and
10.5% in the tiles beside them at x = 600 and 900 um. The SRAM pair
channels, where each pair's pins (all on one edge, M4) face each other, are
the other candidate. A lower placement density in that zone, where the
core west and east of it is nearly empty, is the change that this points
to, at some cost in wire; it needs a new placement, tree and global route,
and the timing that T16C met has to be met again.

Images
======

No new layout picture: T16 routed nothing in detail, and its placement is
T14's (``runs/images/T14-top-place.png``).

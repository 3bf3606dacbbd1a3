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

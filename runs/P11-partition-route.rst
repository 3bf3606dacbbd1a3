.. ----------------------------------------------------------------------------
.. P11-partition-route.rst  Partition routed and signed off on the mended RTL
.. ----------------------------------------------------------------------------

======================================================
P11: partition routed and signed off on the mended RTL
======================================================

P11 continues run P10 from its saved global route (``make port-views`` on
twelve threads, cores 0 to 11): detailed route, the hold ECO by Vt swap, the
final stage and the hand-off views, each corner's Liberty in a session of its
own. No earlier stage ran again, since no input of synthesis through global
route changed after P10. The sign-off command then ran on the result with
every check (``signoff run signoff/shuf_port.toml -j 6``).

Results by stage
================

===================  ================================================================
Stage                Result
===================  ================================================================
Detailed route       0 violations after the eighth iteration (11,354 after the
                     first, 1,020, 571, 12, 3, 3), 1 h 17 min, peak 16.8 GB
Hold ECO             454 cells swapped to RVT in three rounds; worst hold from
                     +0.8 to +5.6 ps on the extracted database, setup +115.9 ps
                     unchanged
Final                36,018 placed cells, 57% of the core by the flow's report
Views                SS, TT and FF Liberty, LEF, netlist, SPEF, SDC and GDS
===================  ================================================================

The picture (``runs/images/P11-partition-final.png``) shows the routed
partition with the supply nets and M1 and M2 hidden.

Sign-off
========

The sign-off run's figures, from its report:

==================================  ==============================
Figure                              P11
==================================  ==============================
Setup slack, SS / TT / FF           +116.2 / +222.8 / +274.5 ps
Hold slack, SS / TT / FF            +23.4 / +11.5 / +5.1 ps
core_clk insertion / skew (SS)      172.7 / 24.2 ps
Clock slew, worst                   28.1 ps
Port skew                           11.4 ps
Utilisation                         56.5% of 10,302 um2
Static IR drop                      0.21% (1.3 mV)
DRC violations                      0 (18,237 stock markers)
Power, workload                     14.9 mW
Mutants, all / control              90% / 75%
Lines / branches                    98.6% / 97.8%
==================================  ==============================

Three sign-off runs were made on this build. The first was stopped after
1 h 23 min together with the top's tree stage, which shared its process
group; every check that had ended had passed but equiv. Equiv failed only
because the pending row ``shuf_port:equiv``, written while the partition
waited for this build, had nothing left to fail, so the row was removed. The
second run passed every check but record: its figures had moved from those
recorded in run P9S (setup 116.2 against 67.4 ps; the bench's cycles and
window, after the bench changes of runs B8 and B9). The third run, with
``--record``, renewed ``runs/signoff.csv`` and ended in SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed, 2761 s
    SIGNOFF PASS shuf_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The scan shift simulation on the routed partition (``make
scan-shift-final``) shifts all six chains (256 s), and the own checks on the
routed partition alone pass::

    core_clk          1    4241      0 core_clk           199.6    220 core_clk           27.5    100  ok
    rx_clk*           4    2264      0 rx_clk2            142.8    350 rx_clk1             8.2     80  ok
    tx_clk            1     981      0 tx_clk             162.6    350 tx_clk             23.6     80  ok
    clock_tree: passed
    gray_bus: passed    (SS and FF)

Not run
=======

Flat timing of the partition inside the top waits for the routed top. The
partition's equivalence proof leaves 96 of 22,845 compare points to 20,000
random cycles, as the command's note says.

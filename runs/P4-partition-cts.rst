.. ----------------------------------------------------------------------------
.. P4-partition-cts.rst  Partition clock trees, hold repair and routing
.. ----------------------------------------------------------------------------

====================================================
P4: partition clock trees, hold repair and routing
====================================================

The partition was synthesised again on the RTL with the resynchronisation fix
(a constraint change started a new synthesis) and taken through the new
clock-tree, global-route, detailed-route and final stages of the flow. The trees were built with clock wires estimated on M5, and timing was
repaired after the tree at both corners, with the scan enable left free so
that shift paths also got hold repair.

Hold repair found 3,194 endpoints and inserted 2,474 hold buffers, most of them
on the lane inputs, which are timed at the pin with a minimum input delay of 0
and so lose the whole lane-tree insertion to hold::

    [INFO RSZ-0046] Found 3194 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2474 hold buffers.

The own clock script on the tree database (placement parasitics, SS) gave:

=========  ======  ==============  ==========  =========  ==========
Clock      Sinks   Insertion (ps)  Limit (ps)  Skew (ps)  Limit (ps)
=========  ======  ==============  ==========  =========  ==========
core_clk   4,225   239.1           220         37.4       100
rx_clk*    2,264   173.0           350         22.0       80
tx_clk     969     206.8           350         25.6       80
=========  ======  ==============  ==========  =========  ==========

core_clk misses the plan's 220 ps share inside the partition by 19 ps. The
lane and transmit trees meet their limits.

The figures after each stage, from the flow's reports (placement parasitics
after the tree and global-route parasitics after global routing, extracted
parasitics at the final stage):

==========  ==========  ===========  =============  ======  ===========
Stage       Run time    Setup at SS  Hold (worst)   Cells   Utilisation
==========  ==========  ===========  =============  ======  ===========
Tree        5 m 14 s    +57.7 ps     +4.8 ps at FF  37,790  61.2%
Global      12 m 14 s   +41.2 ps     +4.4 ps        38,005  61.3%
Detailed    150 m 42 s  n/a          n/a            n/a     n/a
Final       6 m 19 s    +71.6 ps     +0.8 ps        n/a     61.3%
==========  ==========  ===========  =============  ======  ===========

Global routing had no overflow on M2 to M5. Detailed routing went from
12,285 to 1,622, 1,172, 36, 8 and 0 violations in six passes, with no antenna
violation. The own clock script on the final database (SS, extracted) gave
core_clk 219.5 ps insertion and 32.5 ps skew, rx_clk 166.2 and 17.2 ps at
worst, and tx_clk 180.5 and 16.3 ps. An earlier figure of setup +357.6 ps in
this record came from a script that sorted paths wrongly and was withdrawn.

The hold buffers took utilisation to 61.3%, above the specification's 58%, so
the partition's outline must grow. At 58% the cell area of this run needs a
core of about 10,100 um2, about 195 um wide at the present height. The
placement density of 0.68 packed the middle of the partition to about 75%
after repair while its ends stayed empty, which is why detailed routing took
two and a half hours.

A full sign-off run on the routed partition (40 minutes) passed these checks
on their own items: slack (SS +67 ps func and +84 ps shift setup, hold +12 ps
at SS, +6 ps at TT, +1.6 ps at FF), electrical, clocks (latency 188 ps, skew
29 ps), sdc, constrained, exceptions, corners, parasitics, routing, placement,
grid, power (14.8 mW), IR drop (0.19% against 0.5%), DRC (no judged marker),
LVS, equivalence, antenna, macros, design, size, bench, coverage and mutants.
Each of these still fails on its stale pending row. It failed on gatesim,
whose tests stop at 0 ns on an assertion of the top's final set that random
start states trip, on rtl (263 of 7,519 registers in the transmit queue's
second row and the framer's pair row unmatched), on structure (the unread
``rxq_free`` inputs are not listed as allowed) and on crossings (13 crossings
with no entry). None of these was investigated further in this round.

.. image:: images/P4-partition-final.png

.. ----------------------------------------------------------------------------
.. T7-top-closure.rst  Top: global route of T6C, RTL fixes, second tree
.. ----------------------------------------------------------------------------

=====================================================
T7: top global route, RTL fixes and the reworked tree
=====================================================

Global route of the T6 tree (T6G)
=================================

The T6C database went through global routing with clock nets allowed on M2 to
M7 (``flow/shuf/grt.tcl``), eight threads, without the repair at global
route. The router needed its extra iterations (hot spots over the final set's
SRAM read data near x 790 to 890 um, y 80 to 108 um) and ended with no
overflow after 23 minutes::

    Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
    M2      8377157    950147    11.34%      0 / 0 / 0
    M3      10258221   950957     9.27%      0 / 0 / 0
    M4      8016271    823342    10.27%      0 / 0 / 0
    M5      7838864    503981     6.43%      0 / 0 / 0
    M6      6576102    673704    10.24%      0 / 0 / 0
    M7      7150521    108522     1.52%      0 / 0 / 0
    Total   48217136   4010653    8.32%      0 / 0 / 0
    Total wirelength: 2579985 um, routed nets: 123684

So the top routes globally at 6:1 once the clock nets may use every layer.
T6C's timing was far from met (-828 ps), so it was not routed in detail.

Placed timing after the RTL fixes (T7)
======================================

T6's failing paths were read in full (``report_checks`` on the T6 database):

- The final set's ``decision_victim`` (-132.6 ps), the banks' ``fill``
  counters (-106.1 ps) and ``decision_spill`` (-74.2 ps) all began at the
  merge's ``g2_valid``: valid, marker bit and bank decoded into each bank's
  read, the drain and room of four banks up to 250 um apart ORed back at the
  centre into ``full``, which then selected 127 victim bits and went back out
  to the banks as their push. Fixed in the RTL: the merge registers one read
  flag for each bank, each bank gates its own push with its own room, and the
  victim word is chosen without the room (a row spilled in its own decision
  is taken from the decision's row by the egress). The merge and the final set
  assert in every cycle that the new flags equal what they stand for.
- The merge's ``blocked``, ``g0_source`` and a receive buffer's ``ram_ce``
  (-70.9, -48.8, -65.7 ps) began at ``end_seen``, placed far from the arbiter
  by its other loads. The requests now read a complement of it kept in flops
  of their own, with an assertion that the two agree.
- The reset delivered into each partition (-338.2 ps) was read against the
  lane clocks' edges: the top's lane-clock crossing bounds were written only
  for flat timing. With the partitions hardened the same bound reaches their
  ``core_rst_n`` arcs, and the constraints of both modes now say so.
- ``scan_out[49]`` (-307.3 ps): the top's own chain ends whose flop lies in
  the northern half of the core now stand on the north edge above that flop
  (``flow/shuf/pins.tcl``). Four ports moved there.

The bench passed 56 of 56 items after the fixes, with 1,000 rows in and 1,000
final per 1,000 cycles. The top was synthesised and placed again (six
threads). Placed timing, read in the same way as T5 and T6:

==============================================  ==========  ==========
Figure                                           T6          T7
==============================================  ==========  ==========
Worst setup, every group                         -392.8 ps   -154.0 ps
Total negative slack                             -15,046 ps  -13,158 ps
Failing core_clk endpoints                       153         153
Worst endpoint outside the transmit buffers      -132.6 ps   +2.6 ps
Worst register endpoint outside them             -132.6 ps   +47.0 ps
Reset delivery into u_port0, 800 ps bound        -338.2 ps   +553.3 ps
Worst scan_out port                              -307.3 ps   meets
Worst hold at FF, before repair                  -13.2 ps    -13.9 ps
==============================================  ==========  ==========

Every one of T7's 153 failing endpoints lies in a transmit buffer, and every
one of them begins at ``u_reset.g_delivery[9]``: a single reset copy served
all eight transmit buffers across 1,400 um of the strip, through ten
repeaters (-154.0 ps). Each transmit buffer now has a copy of its own (19
copies, all of equal length, so every block leaves reset in the same cycle).

.. image:: images/T7-top-place.png

Second clock tree (T7C)
=======================

The T6C tree was read stage by stage. Its trunk reached the partition pins in
about 290 ps; the pins were then delayed to 427 ps by the balancing step,
which held them back to the top's late groups (600 to 838 ps). A late gated
group's clock path showed why those were late: its tap hung on a trunk node
one stage later than needed (48 ps), a BUFx6f feed gave the tap a slow edge
(64 ps), and the synthesised ICGx1 (RVT) took 89 ps and slowed the buffer
below it. Changes (``flow/shuf/clock_trunk.tcl``, ``post_cts.tcl``):

- each tap hangs on the trunk node with the fewest stages within three
  quarters of a column pitch, repeaters included;
- the feed buffer at the node is a BUFx12f;
- the 167 clock gates of ``core_clk`` become ICGx4 (LVT);
- balancing never delays the partition pins past 295 ps;
- hold repair may use the HB delay cells and up to 40% more buffers.

The stage ran on the T7 placement (eight threads, hold repair left out),
which still has the transmit buffers' reset paths. Figures from the stage's
own estimate (M6 clock wires, the trunk as a distributed line):

==============================================  ==========  ==========
Figure                                           T6C         T7C
==============================================  ==========  ==========
Groups before balancing                          436 to 838  389 to 537
Groups, 95th percentile before balancing         603 ps      501 ps
Partition pins after balancing                   427.3 ps    326.8 ps
Partition registers (pin plus the view's tree)   575 to 615  476 to 516
Top groups after balancing                       578 to 837  480 to 571
Delay buffers                                    688         42
Worst setup after setup repair                   -827.8 ps   -65.1 ps
Worst hold, not repaired                         -256.9 ps   -84.1 ps
==============================================  ==========  ==========

The groups now arrive with the partitions' registers: the medians of all
groups and the partitions' register range lie within 95 ps (476 to 571 ps). The worst setup paths are
the transmit buffers' reset, fixed in the RTL above. The stage's estimate
reads the partition pins 35 ps later than a separate reading of the same
database with the same wire settings (291.1 ps, ``report_arrival`` at
``u_port0/core_clk``); the cause is not yet found, and the pin budget of
300 ps will be judged on the routed database.

Hold repair on the T7C tree (H1)
================================

The flow's new hold step was run alone on the T7C database (eight threads,
the same estimate): ``repair_timing -hold`` with a 15 ps margin, the HB delay
cells allowed and a limit of 40% more buffers.

==============================================  ==========  ==========
Figure                                           Before      After
==============================================  ==========  ==========
Endpoints failing hold with the margin           24,872      a few
Worst hold at FF                                 -84.1 ps    -22.9 ps
Worst setup at SS                                -65.1 ps    -65.1 ps
Total negative setup slack                       -3,678 ps   -3,996 ps
Instances                                        150,736     172,038
Hold buffers (21,267 of them HB cells)                       21,302
Run time                                                     936 s
==============================================  ==========  ==========

The step ended with RSZ-0064 (some endpoints not repaired within the margin):
the remaining misses, down to -22.9 ps, are scan inputs in the router and the
local set and the merge's G2 data. Most of the 21,302 buffers sit on scan
inputs, because the chains are stitched by location across clock groups, and
on the SRAM inputs; chains ordered by clock group would need far fewer. Setup
is unchanged.

Placement with one reset copy per transmit buffer (T8)
======================================================

The RTL with one reset copy per transmit buffer was synthesised and placed
again (six threads). The transmit buffers now meet, but this placement put
the egress far from the merge: worst -94.0 ps, TNS -57,194 ps, 1,928 failing
``core_clk`` endpoints, every one in the egress (1,427 queue entries, 480
output slot words, the queue tail and slot flags). They all begin at the
merge's pipeline flags and pass ``end_push``, which in the same cycle selected
all 257 bits of an arrival and enabled the queue and the slots. The egress
now takes the end marker one cycle later from a flop of its own (the bench
passes 56 of 56 items; the reasoning is in the plan's section on the merge
and the final set).

The tree stage ran on the T8 placement with the same scripts and was stopped
in its hold step, once its tree figures were in (the placement it served was
already superseded):

==============================================  ==========
Figure                                           T8C
==============================================  ==========
Groups before balancing                          367 to 530 ps (95% by 497)
Partition pins                                   327.1 ps
Partition registers                              476 to 516 ps
Top groups after balancing                       481 to 564 ps (95% by 538)
Delay buffers                                    62
==============================================  ==========

The reworked tree gives the same picture on a second placement: the medians
of the top's groups and the partitions' register range lie within 88 ps of
each other (476 to 564 ps), and nothing is delayed past the partition pins.
These are group medians from the stage's estimate; the spread of single
registers and the routed figures are not yet known.

Placement with the egress fix (T9)
==================================

The RTL with the egress's end-marker flop was synthesised and placed again
(six threads, commit ``e75efc0``; 105,196 synthesised cells). Placed timing at SS with ideal clocks,
placement parasitics, OCV and the constraints' uncertainty, read in the same
way as T5 to T8:

==============================================  ==========  ==========
Figure                                           T7          T9
==============================================  ==========  ==========
Worst setup, every group                         -154.0 ps   +9.4 ps
Total negative slack                             -13,158 ps  0
Worst core_clk endpoint                          -154.0 ps   +9.4 ps
Worst lane clock endpoint                        > +270 ps   +272.4 ps
Worst max_delay path (crossings, resets)         +553.3 ps   +93.1 ps
Worst hold at FF, before repair                  -13.9 ps    -14.2 ps
==============================================  ==========  ==========

Every path of the top meets at placement. The worst is the merge's grant
into a receive buffer's SRAM enable (``u_merge.open[1]`` to
``g_port[1].u_rxbuf.ram_ce``, +9.4 ps), whose last stage crosses to the
buffer. The worst max_delay path is now a crossing other than the reset
delivery and was not read further. The tree, hold repair, global and detailed
routing of this placement were not run in this session.

.. image:: images/T9-top-place.png

.. ----------------------------------------------------------------------------
.. T11-top-route.rst  Top global route on the tree of T10C
.. ----------------------------------------------------------------------------

================================
T11: top global route and repair
================================

T11 took T10C's tree (placed on P6's routed views, 20,605 hold buffers) into
the global-route stage on six threads, with the views held fixed. It was meant
to go on to detailed routing and so measure the top's routing time.

Global routing reached no overflow after 18 of the 30 extra iterations, in
47 minutes (T10P needed all 30). Usage is 9.0% overall, from 2.2% on M7 to
11.8% on M2. The overflow of the early iterations lies under the final-set
SRAMs, between x = 700 and 900 um and y = 50 and 150 um, at the mouths of the
pair channels: 494 congested cells after 5 iterations, 75 after 10 and 8
after 15. Cell density there is 50 to 65% in 20 um bins after the tree, against a
placement density of 0.55.

Timing with global-route parasitics was far from T10C's placement estimate:

=====================  =================  ======================================
Figure                 T10C, tree stage   T11, global route
=====================  =================  ======================================
Setup at SS, worst     +0.3 ps            -445.6 ps (``u_regs.link_aligned[0]``)
Setup, after repair    n/a                -309.4 ps, 164 endpoints left
Hold, worst            -23.3 ps           -312.6 ps (``u_port3/cfg_error_clear``)
Hold endpoints short   a few              8,233
=====================  =================  ======================================

The worst paths start or end at partition pins, so the partitions' clock
appears several hundred picoseconds later at global route than the tree
stage estimated. The likely cause is the core_clk trunk: its parasitics are
set by ``clock_trunk.tcl`` at the tree stage, and global routing then lays
the trunk's nets on any layer from M2 to M7. This was not checked. The hold
repair had put in 2,226 buffers at -279.4 ps when the run was stopped to free
the machine, so T11 has no repaired global route, detailed route or GDS.

Of T10C's 21,145 hold cells, 15,918 feed a register's SI pin (scan hops),
93 a D pin and 106 an SRAM pin, 3,738 drive several loads, and the rest
feed other logic cells. The tree's hold
margin at the top is now 5 ps instead of 15, with the routed database's own
hold ECO behind it.

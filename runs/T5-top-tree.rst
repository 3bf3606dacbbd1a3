.. ----------------------------------------------------------------------------
.. T5-top-tree.rst  Top placed on routed views, core_clk tree
.. ----------------------------------------------------------------------------

======================================================
T5: top placed with routed partition views, clock tree
======================================================

The top was synthesised from the RTL of the second timing round (commit
``c2e72d2``), 105,562 cells, and placed at 6:1 with the hand-off views of the
routed partition (run P4). Placement ended with 144,192 instances. The
assertion guards added after this run change no logic, but they change the
synthesised netlist's names and order, so ``make`` will place the top again.

Placed timing
=============

Placed timing at SS with ideal clocks and placement parasitics (the flow's
constraints) was read from the saved database:

==============================================  ==========
Figure                                           Value
==============================================  ==========
Worst setup, every group                         -451.2 ps
Total negative slack                             -5,926 ps
Worst core_clk register-to-register endpoint     +48.6 ps
Worst hold at FF, before repair                  -13.7 ps
==============================================  ==========

Every register-to-register path of ``core_clk`` meets its budget, so the
second round of RTL fixes closed the top's logic at placement. The worst
register endpoint is ``u_final.u_fset.g5_word1[53]``. The failing endpoints
are two kinds of long wire::

    scan_out[49] (output)                 520.00  917.17 -397.17 (VIOLATED)
    u_port0/core_rst_n (shuf_port)     111790.09 112241.24 -451.16 (VIOLATED)

The ports of the chains that pass through the partitions sat at the middle of
the south edge, up to 800 um from the partition pins, and func mode gives
them 450 ps like every core port. The chain ends now stand on the north edge
above their partitions (``flow/shuf/pins.tcl``). The reset delivered to each
partition reaches its lane reset synchronisers under the 800 ps crossing
bound, and placement built the 1,240 ps path to ``u_port0`` from BUFx3
repeaters. Timing repair after the tree shortens such wires, and the delivery
chain's last stage can move towards the partitions if it doesn't.

Clock tree
==========

The trunk was built again (``flow/shuf/clock_trunk.tcl``): wide wire (0.16 um
on M6 and M7) with BUFx16f SLVT buffers about 260 um apart, taps for the top's
columns on earlier trunk nodes, ungated registers in groups of at most 128,
clock gates moved to the middle of their registers, and a buffered
``ring_clk``. Trunk nets are estimated as distributed lines of their width.
The balancing step delays each column's tap and then each group. The stage
took 22 minutes with hold repair left out (``TOP_HOLD_REPAIR=0``). Estimated
figures at SS:

==============================================  ==================  ==========
Figure                                           Value              Limit
==============================================  ==================  ==========
Partition core_clk pins, before balancing        331.4 ps           300 ps
Partition core_clk pins, after balancing         402.4 ps           300 ps
Partition registers (pin plus the view's path)   552 to 592 ps
Top register groups                              556 to 616 ps
Top registers, 1st to 99th percentile            554 to 602 ps
Top registers, earliest and latest               543 and 699 ps     600 ps
SRAM clock pins                                  567 to 612 ps
Balancing delay buffers                          537
Worst setup after setup repair                   -780 ps
Worst hold, not repaired                         -201 ps
SLVT share                                       7.3%               25%
==============================================  ==================  ==========

About 98% of the top's registers and all partition registers lie within 50 ps
of each other, but the partition pins stand 102 ps over their budget, because
the top's groups need about 255 ps below their tap against 170 ps inside a
partition, and about 330 top registers (the router's ``east_data`` group at
699 ps, two late gated groups) arrive after 600 ps. The worst setup paths are
the ``core_rst_n`` delivery and the south scan ports above, not the tree.

A run with hold repair stopped with RSZ-0060 after 30,240 buffers: 26,959
endpoints failed hold with a 15 ps margin, about 12,000 of them scan inputs
stitched by location across groups with +-20 ps of skew, and about 3,800 SRAM
inputs that need 50 ps each. In an earlier run ``ring_clk`` had no buffer at
its west pin and its registers spread from 862 to 1,343 ps at FF. The wide
wire's capacitance (0.25 fF/um) is an assumption that no extraction has
checked yet.

Global route
============

Global routing (``SKIP_INCREMENTAL_REPAIR=1``) ran on the tree of the scripts
as they stood before the ``ring_clk`` buffer was added, which gave the same
``core_clk`` figures and -411 ps of hold. It needed its overflow iterations.
The congestion report named the root nets of the tree builder's subtrees
(``clknet_0_*``), which ``flow/shuf/grt.tcl`` held to M6 and M7, at a usage of
about 200 against a capacity of about 20 in single grid cells::

    srcs: net:clknet_0__094824_
    comment: capacity:19 usage:200 overflow:181

The run was stopped after eight of its thirty extra iterations (about four
minutes each), since those spots did not clear. The subtree nets carry the
tree builder's own rules (``CTS_NDR_*``, 240 of them) at double spacing and
default width, which cannot make such a usage alone. A second global route of
the same database with clock nets allowed on M2 to M7 left 504 congested grid
cells after five extra iterations, against 1,803, none with an overflow over
2. They lie among the final set's SRAM read data and the receive buffers'
read buses. The restriction, which was meant for the trunk, is gone from the
flow; the trunk keeps its wide rule on M6 and M7. The second run's final
overflow and timing at global route were not reached in this session.

``scan_en`` reached 28,309 pins unbuffered, since the flow held it at 0 by
case analysis. The flow now leaves it free with a false path, as the
partition's does.

Open
====

The top was not routed in this run. Before the next one: shallower tap trees
(north and south bands apart, the large gates split) to bring the partition
pins under 300 ps, hold by a finer delay step and a later repair with a raised
buffer limit, the subtree root rule, and the placement again with the chain
ports on the north edge.

.. image:: images/T5-top-place.png

Second placement (T6)
=====================

The top was placed again from the committed flow, with the chain ports on the
north edge, ``scan_en`` free in the flow and the assertion guards in the RTL
(105,622 synthesised cells, 144,182 instances after placement). Placed timing,
read in the same way as above:

==============================================  ==========  ==========
Figure                                           T5          T6
==============================================  ==========  ==========
Worst setup, every group                         -451.2 ps   -392.8 ps
Total negative slack                             -5,926 ps   -15,046 ps
Worst core_clk register endpoint                 +48.6 ps    -132.6 ps
Worst partition chain port                       -397.2 ps   meets
Reset delivery to ``u_port0``                    -451.2 ps   -338.2 ps
Worst hold at FF, before repair                  -13.7 ps    -13.2 ps
==============================================  ==========  ==========

The chain ports of the partitions now meet. The top's own chain still ends
on the south edge (``scan_out[49]``, -307.3 ps). The register paths came out
180 ps worse than in T5 on the same logic: the worst are the final set's
``decision_victim`` registers (-132.6 ps), so T5's margin was a property of
one placement, and the victim path needs another look in the RTL. The clock
tree stage gave partition pins at 325.9 ps before and 427.3 ps after
balancing and groups up to 838 ps, with two clock gates cloned again (8
registers each at 837 ps), -827.8 ps setup and -256.9 ps hold; it is worse
than T5C and was not routed.

.. image:: images/T6-top-place.png

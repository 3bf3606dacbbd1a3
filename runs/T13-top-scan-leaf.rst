.. ----------------------------------------------------------------------------
.. T13-top-scan-leaf.rst  Scan chains by clock leaf, global-route timing causes
.. ----------------------------------------------------------------------------

=================================================================
T13: scan chains by clock leaf, and the causes of T12's route loss
=================================================================

T12's global route of the top read -315.8 ps setup and -127.6 ps hold
against +6.8 and -39.2 ps at the tree stage. T13 read the worst paths of
that route net by net, stitched the scan chains again after the tree, and
tried a resistance-aware global route. All probes are scratch OpenROAD
sessions on copies of the flow's databases, with the flow's ``grt.tcl`` and
three congestion iterations (some overflow left), and read timing with
global-route parasitics before any repair; the tree-stage figures use the
flow's own clock model (``clock_trunk.tcl``).

The worst setup path of T12's route
===================================

``u_final.u_merge.row_read[3]`` to ``u_final.u_fset.decision_spill`` (the
final set's bank room reaching the decision), at SS:

====================================================  ===========  ============
Piece                                                 Tree stage   Global route
====================================================  ===========  ============
Hold buffer ``hold44692`` (HB4) right after the       108.9 ps     110.0 ps
launch flop
Wire from ``place38853`` to ``_111366_`` (net          31.0 ps      160.7 ps
``net38848``, 20.4 fF / 56.4 fF)
``_111366_`` (AND2), slew from that wire               88.0 ps      152.9 ps
Wire from ``place30020`` to ``_166985_``               27.0 ps      75.5 ps
Launch clock later than capture                        see note     85 ps
Slack                                                  +9.8 ps      -315.8 ps
====================================================  ===========  ============

(The tree-stage column is from a probe with the platform's default clock
wire model, so its clock figures are not the flow's; its data figures are.)

- ``net38848`` joins the hold buffer's output to a scan input next to it
  (``u_final.u_fset.g3_row[126]`` SI) and to two gates 62 and 106 um east.
  The hold buffer was there for the scan hop, and the functional loads share
  its net, so it delays the functional path by 110 ps.
- The net's half-perimeter is 108.7 um; its guides add up to 384 um, mostly
  on M2 and M3. Its driver and loads sit in two different SRAM pair channels
  (x = 772.8 and 878.5 um, y about 100 um, inside the SRAM row). The SRAMs
  block M1 to M4, so the route crosses the row on M6 or goes round it.
- The cells in the pair channels on T12C and T13C (by a scratch script over
  the database): the centre channels (x = 656 to 890 um) are 21 to 43% full.
  Of 23,520 um2 of channel area over 14 channels, cells on an SRAM pin take
  398.5 um2 and hold buffers 119.9 um2; registers not on an SRAM pin take
  1,708.4 um2, other logic 913.8 um2 and buffers 727.8 um2.

Scan chains by clock leaf
=========================

The chains were stitched by location in 8.64 um bands before the tree
existed, so 22,074 of 28,160 hops joined two registers on different leaf
nets, and the tree's hold repair put most of its buffers on scan inputs.
``scan_reorder.tcl`` takes the chains apart after the tree's balancing and
stitches them again leaf by leaf (leaves in bands by their registers' mean
location), with the same membership rules. Then ``repair_design`` buffers
the new hops and port wires, and setup and hold repair follow as before.

Experiment on T12C's balanced tree (before its repair), hold at FF:

======================================  ===========  ============
Figure                                  As stitched  Leaf by leaf
======================================  ===========  ============
Hops leaving their leaf                 22,074       at most 3,081
Hold endpoints short (margin 0)         9,960        2,496
Of which scan inputs                    7,810        456
Hold TNS                                -103,280 ps  -40,500 ps
Hold buffers to repair all (5 ps)       not run      3,636
======================================  ===========  ============

Without buffering, the new hops and the port wires read -1,275 ps of setup
(a 700 um hop from the final set to ``u_txbuf0``; the experiment had dropped
the old repeaters), so the flow runs ``repair_design`` after the step.

T13C: ``make top-cts`` on T12's placement with the step, eight threads:

=======================  ======================  ======================
Figure                   T12C                    T13C
=======================  ======================  ======================
Hold buffers             14,400                  3,633
Setup after repair (SS)  +6.8 ps                 +2.8 ps
Hold after repair (FF)   -39.2 ps                +0.2 ps
Partition pins, groups   325.5 ps, 460.0 to      325.5 ps, 460.0 to
                         536.8 ps                536.8 ps
=======================  ======================  ======================

The project's scan shift simulation (``scripts/scan_shift.sh`` on T13C's
database with P9's partition netlist, run S3) shifted all 51 chains at their
traced lengths, the top's two core_clk chains of 13,960 and 13,959 flops and
its ring_clk chain of 244 among them, in 5,967 s.

Global route probes
===================

Each routed T12C or T13C globally with three congestion iterations:

=========================  ===============  ===============  ===============
Figure                     T12C             T12C,            T13C,
                                            resistance-aware resistance-aware
=========================  ===============  ===============  ===============
Router runtime             n/r              42 min 49 s      26 min 55 s
Setup WNS (SS)             -315.8 ps        -321.7 ps        -158.1 ps
Setup TNS                  -91,017.6 ps     -75,924.0 ps     -54,690.6 ps
Setup endpoints short      1,615            n/r              1,132
Hold WNS (FF)              -127.6 ps        -87.6 ps         -63.5 ps
Hold endpoints short       2,625            n/r              669
Of which scan inputs       1,249            n/r              121
Of which SRAM pins         290              n/r              107
Overflow left (3 iter.)    n/r              774              1,159
=========================  ===============  ===============  ===============

(n/r: not read.) Resistance-aware routing (``-resistance_aware
-critical_nets_percentage 10``) cut TNS by 17% and left the worst path as it
was: ``net38848`` kept its 56.3 fF detour. The flow keeps it, and skips the
incremental repair at global route.

T13C's worst hold path at global route (FF) is a scan hop in the local set
(``g_bank[0].entry_word[0][173]`` to ``word3[100]`` SI) with its capture
clock 157 ps after its launch clock. The capture leaf buffer
``clkbuf_leaf_10__094527_`` reads 120.2 ps with its input wire at global
route against 41.3 ps at the tree stage: its driver
``clkbuf_1_1__f__094527_`` (one gate's subtree) sits at x = 713 um in one
pair channel and drives leaf buffers from x = 662 to 769 um in three
channels, over two SRAM pairs. Its net reads 82.4 fF at global route against
60.6 fF at the tree stage, with 370 um of guides on M6 and M7 for a
half-perimeter of 154.7 um.

Both losses have one cause: logic, and with it whole clock-gated groups,
spread over several pair channels, so that data and clock nets cross the
SRAM row.

T14: the pair channels held to 20%
==================================

``floorplan.tcl`` now puts a soft partial blockage of 20% over each SRAM pair
channel. Global placement fills only that share of it; detailed placement
and the repairs ignore soft blockages, so the SRAM pins' cells and hold
buffers may still sit there. (A first try made the blockage hard: detailed
placement, which takes every blockage that is not soft as hard, was still
moving cells out of the channels after 20 minutes against 4 in T12, and the
run was stopped.) ``make top-cts`` on eight threads from the floorplan:

==============================  ======================  ======================
Figure                          T13C (T12's placement)  T14C
==============================  ======================  ======================
Global placement                63 min                  58 min
Centre channels full (x = 656   21 to 43%               4 to 6%
to 890 um), after placement
Channel area, all 14 channels   SRAM-pin cells 398.5,   SRAM-pin cells 312.3,
(um2)                           other 3,349.6           other 575.8
Hold buffers                    3,633                   3,644
Setup after repair (SS)         +2.8 ps                 -253.8 ps at
                                                        ``scan_out[49]``; every
                                                        register +0.87 ps or
                                                        more, one partition pin
                                                        -0.5 ps; TNS -254.3 ps
Hold after repair (FF)          +0.2 ps                 +4.7 ps
Partition pins, groups          325.5 ps, 460.0 to      325.2 ps, 462.8 to
                                536.8 ps                544.5 ps
==============================  ======================  ======================

The picture after placement (``runs/images/T14-top-place.png``) shows the
channels nearly empty and the logic in the bands around the centre group.
The miss at ``scan_out[49]`` is the wire from chain 49's last flop, which
the leaf-by-leaf order leaves wherever the visiting order ends, to its port,
against the port's 450 ps budget in the flow's functional constraints.
T14C was not routed in this session.

Open
====

- ``scan_reorder.tcl`` ends each chain wherever its share of the visiting
  order ends; T14C's chain 49 ends far from ``scan_out[49]`` (-253.8 ps).
  The chain should end, and begin, at the flops nearest its ports.
- T14C's global route: whether the empty channels remove the detours and the
  gated subtrees that cross the SRAM row is not yet read.
- Hold buffers on functional nets: after the leaf-by-leaf chains few remain
  on scan hops, but the repair still inserts at the driver of a net that
  also feeds functional loads.
- Resistance-aware routing did not move the worst net off its detour.

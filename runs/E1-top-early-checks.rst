.. ----------------------------------------------------------------------------
.. E1-top-early-checks.rst  Netlist checks on the top's global route
.. ----------------------------------------------------------------------------

======================================================
E1: sign-off netlist checks on the top's global route
======================================================

The top's netlist checks had not run on anything later than the floorplan.
While T16C's detailed route ran, ``signoff run signoff/shuf.toml`` ran with
``--only`` on one thread and ``-D layout=build/shuf/grt.odb``, so that the
layout's netlist was T16C's after the tree, the scan chains and the global
route stage's repair. A run with ``--only`` is no sign-off, and its figures
stand for the global-route netlist, not for a final one.

SRAM clocks on gated leaves
===========================

The equivalence check failed on 8 of 6,228 macro inputs, all SRAM clock
pins::

    fail macros: 8 of 6228 macro inputs differ from the synthesised netlist:
    u_txbuf4.u_txbuf_ram.u_ram/clk, u_txbuf1.u_txbuf_ram.u_ram/clk,
    u_final.u_fset.g_bank[2].u_bank.u_fset_ram0.u_ram/clk, ...

The tree stage (``post_cts.tcl``) joins each SRAM clock pin to the leaf net
of the nearest register, choosing the earliest of the ten nearest, and left
out only gates whose enable is held at 1. For these 8 SRAMs that leaf lay
under a clock gate, so each SRAM was clocked only when an unrelated enable
was high (``u_txbuf4``'s SRAM behind the gate enabled by
``u_txbuf4.read_stage[1]``). The bench runs on the RTL and could not see it;
gate simulation of the routed netlist would have.

``flow/common/sram_clock.tcl`` now finds every SRAM clock pin whose net has
a clock gate, or any cell with more than one input, between it and the
``core_clk`` port, and names the nearest register leaf with no gate above
it. The top's ECO stage (``eco_buffer.tcl``) moves those pins before its
hold repair, and their old and new nets are routed again in its one detailed
route. The tree stage itself still picks gated leaves; it takes the same
rule when the tree is built again, which rebuilds the global and detailed
routes after it.

On a scratch copy of T16C's database with the moves applied (8 pins, the same
8, and none left after the move), the checks gave:

==========  =============  ======================================================
Check       On T16C        On the copy with the SRAM clocks moved
==========  =============  ======================================================
equiv       8 macro inputs every output and macro input proved
            differ
rtl         not run        passes (6 of 7 items; the seventh asks for the
                           pending row to go)
structure   passes         not run
size        96,737 cells   not run
crossings   not run        8 unlisted crossings, then passes with the new entry
==========  =============  ======================================================

Size counts the top's own cells with buffers and ties aside, against 60,000
(the synthesised netlist holds 105,160).

Reset delivery into the partitions
==================================

The crossing check found the core reset's delivery flops
(``u_reset.g_delivery[*].chain``, core_clk) driving each partition's
``core_rst_n``, whose Liberty pin now relates to core_clk and the four lane
clocks. Inside the partition the core reset joins each lane's write-side
reset synchroniser, an entry that the partition's own sign-off carries as a
reset crossing. The top cannot see into the partition, so its entry is
``other`` with that reason. The floorplan database of run T2 had the early
partition views and did not show it.

Not run
=======

Gate simulation was not run on the global-route netlist, since its build
with the detailed route beside it would have risked the machine's memory.
The equivalence and RTL checks compare with ``scan_en`` and ``scan_mode``
at 0 and leave the 51 scan outputs out; the chains are judged by the scan
shift simulation.

.. ----------------------------------------------------------------------------
.. T15-top-route.rst  Chain ends at their ports, M6 over the SRAMs, first route
.. ----------------------------------------------------------------------------

===================================================================
T15: chain ends at their ports, M6 over the SRAM row, the first route
===================================================================

T14C, placed with each SRAM pair channel held to 20%, met every register
path after the tree; its one miss was chain 49's wire to ``scan_out[49]``.
T15 ends each top chain at the leaf nearest its port, reads T14C's global
route in two probes, gives the global router M6's full capacity, and takes
the top through global and detailed routing for the first time since T6.

Chain ends at their ports (T15C)
================================

``scan_reorder.tcl`` kept the leaf-by-leaf visiting order, which decides
which flops form each chain, and now orders the leaves of each chain from
the one nearest its ``scan_in`` port to the one nearest its ``scan_out``
port, with the rest in bands between them (the best of four band walks by
the length of the two end hops). Tried first on a copy of T14C's database
(a scratch session that stitched the chains again), the distance from each
port to the flop on it:

==========  =========================  ==========================
Chain       scan_in to first flop      last flop to scan_out
==========  =========================  ==========================
48          13.1 um                    105.6 um
49          71.3 um                    104.0 um (T14C: about 990 um)
50          254.6 um                   87.7 um
==========  =========================  ==========================

(The top's flops lie at most at y = 200.6 um and the north ports at
y = 266.3 um, so 66 um is the least a north port can have.) ``make top-cts``
on eight threads from T14's placement, 23 minutes:

=========================  ====================================================
Figure                     T15C, the tree stage's own estimate after repair
=========================  ====================================================
Setup (SS)                 -7.2 ps at one partition pin
                           (``u_port7/cfg_link_enable``), TNS -7.2 ps; every
                           register path meets
Hold (FF)                  +4.7 ps, 3,646 hold buffers
Partition pins, groups     325.2 ps; 462.8 to 544.5 ps
=========================  ====================================================

Global route: M6 over the SRAM row (probes T14G, T14H)
======================================================

Two scratch sessions routed T14C globally with the flow's ``grt.tcl`` and
three congestion iterations (overflow left), then read timing with
global-route parasitics before any repair.

T14G, with the platform's 25% adjustment on every layer, read -358.5 ps.
Its worst path ran from a local-set register through a buffer at
x = 773.7 um to 19 gates at x = 663 to 669 um, y = 120 to 126 um: two pair
channels with four SRAMs between them. The net's half-perimeter is 118.3 um;
its guides add up to 200 um on M2 and 193 um on M3, up the channel and
round the north end of the SRAM row (y = 159.6 um), with 331.7 ps of wire
delay and a slew of 996 ps. The SRAMs block M1 to M4, so over the SRAM row
the only horizontal layer is M6. Counting the M6 guides that cross a
vertical line over the final set's SRAMs, grid row by grid row (0.57 um),
most rows held 3 to 6 wires and some 7 or 8, against 6 tracks a row after
the adjustment; below and above the row, M2 was about 88% used at
x = 850 um. The router went round rather than over.

``grt.tcl`` now gives M6 its full capacity (adjustment 0): over the SRAM
row it carries no pins and few vias.

=========================  ==================  ==================
Probe of T14C              T14G (M6 at 25%)    T14H (M6 at 0%)
=========================  ==================  ==================
Overflow after 3 iter.     567 (M6 363)        83 (M6 78)
Setup WNS (SS)             -358.5 ps           -292.0 ps
Setup TNS                  -209,905.7 ps       -116,537.1 ps
Hold WNS (FF)              n/r                 -42.4 ps
=========================  ==================  ==================

T14H's worst path had the same form: a buffer driving 21 loads over
160 um with 187.5 ps of wire, then a NOR2x1 driving 62 um of M2 and M3 into
a pair channel (298.3 ps). T14G's TNS is four times T13G's (-54,690.6 ps, on
T12's placement with the same router settings), so with three congestion
iterations the channels held to 20% read worse than T12's placement.

A third probe tried setup repair at global route (``repair_timing`` between
``global_route -start_incremental`` and ``-end_incremental``) on T14H's
route; the router stopped it with GRT-0232, since that route still had
overflow. Not tried on a route without overflow.

Global route in the flow (T15G)
===============================

``make top-grt`` on eight threads, from T15C: pin access 11 minutes, no
overflow after 10 of 30 extra iterations, 49 minutes in all (T12G: 25
iterations, 1 h 53 min). No net lost its wide rule (no GRT-0273). Usage
7.94% overall: M2 11.44%, M3 8.89%, M4 10.87%, M5 4.13%, M6 9.73%, M7
1.06%; 2.55 m of wire over 127,501 nets. The flow skips repair at global
route.

Read in a scratch session with global-route parasitics:

=========================  ====================================================
Figure                     T15G
=========================  ====================================================
Setup WNS (SS)             -30.5 ps at ``u_port7/cfg_link_enable``; 25
                           endpoints short, TNS -329.5 ps: ``u_port4``'s
                           transmit queue pins (-30.5 ps), the final set's
                           ``g5_word1`` (-28.0 ps), ``u_regs.link_up[7]``
                           (-25.1 ps), the merge's ``g2_data`` (-17.5 ps)
Hold WNS (FF)              -24.3 ps at the local set's SRAM write data
                           (``g_bank[3].u_lset_ram`` ``wd_in[11]``); about
                           380 endpoints short: SRAM inputs, receive buffers'
                           ``ram_wdata`` (port 2), links' ``near_data``
                           (port 3), a few scan inputs
=========================  ====================================================

With all its congestion iterations and no overflow left, the flow's route
reads far better than either three-iteration probe: the probes' overflow
left nets on detours that a finished route does not keep. Timing was near
enough to start the detailed route.

Detailed route (T15R)
=====================

``make top-route`` from T15G on thirteen threads: pin access 15 minutes,
then the first iteration of the detailed router reached 80% with 44,496
violations open after 1 h 11 min (10% with 810, 30% with 18,856, 50% with
35,955, 70% with 43,972), at 28 to 33 GB. The kernel then stopped it for
memory (peak 35.8 GB of 47 GB), 1 h 31 min in: a scratch test of the hold
ECO ran beside it on another database and had grown to 13.7 GB. No routed
database was written. A detailed route of the top needs the machine to
itself; the partition's took 16.5 GB alone (run P9).

The first iteration alone was then run again from T15G in a scratch work
folder with nothing else on the machine (fourteen threads, the flow's
settings with ``DETAILED_ROUTE_END_ITERATION = 1``): pin access 16 minutes,
then the first iteration ended with 70,392 violations after 1 h 22 min, at a
peak of 37.2 GB; its counts at each tenth matched T15R's. The router went on
into a second iteration, which could not end within the session, and was
stopped, so no database or violation report was written. For scale, the
routed partition P9 went from 11,404 violations after its first iteration
(15 min) to 1,222, 785 and 32 in the next three (19, 14 and 7 min): at the
same ratio the top's detailed route would take four to five hours.

Scan shift on T15C (S4)
=======================

``scripts/scan_shift.sh`` on a copy of T15C's database with the routed
partition's netlist: all 51 chains shift at their traced lengths, chain 50
(ring_clk, 244 flops) among them; 6,214 s on one thread.

Hold buffers on the routed database (eco_buffer.tcl)
====================================================

T15G's hold misses (-24.3 ps, about 380 endpoints, many on SRAM inputs and
on receive-buffer and link registers whose paths are one flop and a wire)
are more than a swap to RVT can mend. The top's ECO stage now runs
``eco_buffer.tcl`` after the Vt swap: it takes the fillers out, locks every
placed cell, repairs hold with buffers between ``global_route
-start_incremental`` and ``-end_incremental``, routes in detail again and
puts the fillers back. The nets that the repair touches come out of it with
no wires, so the router routes only them.

Tried on a copy of the routed partition P9 after its Vt swap, with a margin
of 12 ps to force work (scratch runs, eight threads): 1,911 endpoints below
12 ps, 1,898 hold buffers inserted, 90,258 fillers removed and 36,211 cells
locked; the detailed route then reached 70% of its first iteration with
1,138 violations open, and stopped at its 16 GB memory cap. An earlier try
on a stale copy of the partition's database, which had lost its wires,
routed the whole partition again. The step has not yet run to its end.

Repair at global route (grt_repair.tcl)
=======================================

A hold ECO on the routed database routes its buffers in a second detailed
route, and the partition test above showed that the detailed router walks
the whole die in its first iteration even when few nets are open (15
minutes there, as long as the partition's full route). The top's global
route stage therefore gets ``grt_repair.tcl`` as its POST_GLOBAL_ROUTE_TCL:
setup repair on the worst tenth of the failing endpoints, then hold repair
with buffers (at most 10% more cells), between ``global_route
-start_incremental`` and ``-end_incremental``, without the flow's
``repair_design``. The Vt swap and ``eco_buffer.tcl`` stay in the ECO
stage for what is left after the detailed route.

Tried on a copy of the partition's tree (P9's ``cts.odb``) in a scratch work
folder, one thread, the partition's own flow settings, with the hook and a
hold margin raised to force work:

==============================  =====================  =====================
Figure                          Margin 12 ps           Margin 8 ps
==============================  =====================  =====================
Before repair (setup / hold)    +37.8 / -5.5 ps        +37.8 / -5.5 ps
Endpoints below the margin      2,358                  1,326
Hold buffers                    1,858, then RSZ-0060   1,333
                                (the cap of 5% then)
After repair (setup / hold)     stopped                +37.8 / +7.3 ps
Hook runtime                    n/r                    481 s
==============================  =====================  =====================

The cap is now 10%. The hook has not yet run on the top.

Open
====

- The top's detailed route: four to five hours by the partition's ratio,
  about 37 GB. Global-route adjustments that move wires off M2 and M3
  (reported to halve detailed routing on other kits) are the next thing to
  judge at global route, with the violations of a first iteration read by
  place and layer; the route needs the machine to itself.
- T15G's global route again with ``grt_repair.tcl``, then the detailed
  route, ECO, GDS, sign-off and the own checks on the routed top.
- ``eco_buffer.tcl`` has not run to its end on any database.
- Partition pins 325.2 ps by the tree stage's model against the plan's 300;
  not read at T15G (the scratch read crashed in OpenROAD, signal 11).
- The top's cell count against 60,000; RTL freeze not declared.

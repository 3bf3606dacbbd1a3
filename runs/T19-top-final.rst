.. ----------------------------------------------------------------------------
.. T19-top-final.rst  The top's final stage and its first sign-off checks
.. ----------------------------------------------------------------------------

=====================================================
T19: the top's final stage and its first sign-off run
=====================================================

T19 is ``make top-final`` on T18's routed ECO database (the flow as of the
commit that recorded T18, eight threads), followed by the sign-off command
on the result in groups of checks (``--only``, each with its own
``--out``), the project's own checks and the scan shift simulation. A run
with ``--only`` is no sign-off; the groups together were meant to cover
every check of the top's configuration, and the list below says which ran
to their end.

Final stage
===========

``make top-final`` took 69 min (fill, final database, netlist, extraction,
the flow's own report and the GDS merge with the partition's views). The
flow's report gives a static drop of 0.73% on VDD from its own analysis,
which is not the sign-off figure.

Sign-off checks
===============

==============  ==========  ====================================================
Check           Status      Figure or failure
==============  ==========  ====================================================
lock, design    pass
size            open        96,737 cells with buffers and ties aside (60,000)
structure       pass        (the pending row asks to go)
equiv           pass        every output and macro input proved against the
                            synthesised netlist (the pending row asks to go)
rtl             pass        final netlist against the RTL
crossings       pass        (the pending row asks to go)
gatesim         fail, then  every run stopped at 0 ns on the Gray step check
                pass        of a partition's synchroniser; 24 of 24 runs pass
                            with the check's fix (below)
placement       pass
antenna         pass        the kit has no antenna rules
grid            open        146 supply pins of the trunk's 73 buffers on no
                            net (below)
ir              open        not counted: the same 73 buffers have no supply net
corners         pass
parasitics      open        one net with its extracted RC split in two:
                            ``clock_trunk_pair4_out`` (below)
electrical      open        583 pins over the 320 ps slew limit at SS, worst
                            857 ps; ``scan_out[48]`` to ``[50]`` meet a flop
                            with no buffer
slack           open        setup -7.2 ps (2 endpoints, SS), hold -38.5 ps
                            (197 endpoints, FF), -8.7 ps at TT (1)
macros          pass        (the pending row asks to go)
sdc,            pass        constraint audit, 16,808 s for the group
constrained,
exceptions
levels          pass        the partition's run P9R passes on the same GDS
clocks          open        clock slew at TT over 60 ps on 43 of 28,175
                            clock pins, worst 222.85 ps at bank 0's
                            ``ram_ce0`` register
power           pass        366.85 mW (estimate: the SRAM's model)
lvs             open        1 of 128,593 nets open in the GDS:
                            ``clock_trunk_pair4_out`` (below)
drc             not ended   870 windows at about three a minute on six jobs
routing         not run     stopped by the machine's memory beside other runs
==============  ==========  ====================================================

Gate simulation
---------------

At the top the partitions are simulated as their RTL. Every run, on the
synthesised and on the final netlist, stopped at 0 ns::

    %Error: shuf_sync_gray.v:41: Assertion failed in
    shuf_tb.dut.u_u_port0.u_rx.g_lane[2].u_deskew.u_sync_read_pointer

The check compares each source value with the last one while ``src_rst_n``
and ``d_last_valid`` are high; a random start holds both high before any
reset has acted. The partition's other checks already wait until their
reset has been low for 8 cycles; the Gray check now does the same. With it,
gate simulation passes 24 of 24 runs on both netlists (1,764 s), the top's
bench passes 56 of 56 items with coverage and mutants, and the partition's
whole sign-off run passes again (run P9R). The change is in simulation-only
code, so the routed netlists stand for the new RTL (the rtl check proves
the final netlist against it); a partition synthesised again from it holds
the same count of each cell type with its cells numbered differently, so
every stage of both levels runs again from synthesis.

Supply pins of the trunk
------------------------

The trunk's buffers (``clock_trunk_*``, ``clock_tap*``, ``clock_leaf*``,
``clock_free*``, ``clock_ring_*``) are created at the tree stage after the
grid and marked dont_touch, and global_connect skips dont_touch cells
(ODB-0383 in the final report's log), so their supply pins stayed on no net.
The pins' shapes sit on the rows' rails, so the GDS holds the connection,
but the grid and ir checks count by net. ``clock_trunk.tcl`` now runs
global_connect before it marks the cells; on a copy of the final database,
global_connect with dont_touch lifted tied them to VDD and VSS by the
database's stored rules.

Open trunk net after the ECO route
----------------------------------

Extracted, ``clock_trunk_pair4_out`` (the trunk net that feeds ``clock_leaf4``
and ``clock_leaf5``) falls into two parts: the driver with ``clock_leaf4/A``, and
``clock_leaf5/A`` with the wire towards it. Its largest resistor is 2,876 ohm
on a 97 um M2 segment at y = 201.07 um. In T17's route the same net was one
piece, its largest resistor 1,166 ohm. No step of the ECO touched the net and
``eco_pins.py`` did not list it: the ECO's detailed route tore it up while
mending other violations in its incremental iterations, like the spacing
violation that it left on ``clock_trunk_pair2_out`` (two parallel M5 wires of
the same net 72 nm apart, joined on M6 at both ends). The sign-off LVS check
confirms the open in the GDS: ``clock_leaf5/A`` does not reach
``clock_leaf4/A``, while the router's own report after its last iteration
named only the spacing violation. The trunk's wires need protecting from the
ECO's route, for instance by marking their wires fixed before it (the
database offers a net's wire type); not yet done. A test on a copy of the
routed partition, with one net's wire type set to FIXED and a small
obstruction on its M4 wire, ran the detailed router from that database and
stopped with DRT-1231 on a scan-enable pin in its third iteration (392
violations after the first two) before writing a database, so it decided
nothing.

Slew
----

At SS 583 pins exceed 320 ps (192 at TT, 199 at FF), on 295 nets: small
drivers (BUFx2 and BUFx3 placement buffers, INVx1 and INVx2, AO21x1, hold
buffers) on wires that the router took two to three times their pins' span
through the dense logic at x = 700 to 900 um (``net41593``: 96 um span,
281 um of wire, 173 um of it on M5 and 89 um on M6). The tree stage's
repair works on placement estimates and cannot see that detour. The ECO
stage now runs repair_design on the extracted database first; on a scratch
copy of the Vt-swapped T18 database it resized 129 cells and put 609
buffers on 597 nets, which left 59 of 609 violations with the new nets
unextracted and took setup from -7.2 to -0.8 ps.

Timing
------

The slack check's figures repeat T18's scratch reading: setup -7.2 ps at
``u_txbuf3.stored[8]``, hold -38.5 ps at bank 0's ``u_fset_ram0`` write data
with 197 endpoints short at FF. The ECO's second round (``make top-eco2``)
would start from these.

Own checks
==========

Each ran on the final databases of both levels (the top's T19 and the
partition's P9), with the partition's netlist and SPEF under every instance.

- Scan shift simulation on the routed top, with the partition's netlist:
  51 of 51 chains shift (5,769 s).
- Flat timing, functional mode at SS, propagated clocks: core_clk setup
  -88.7 ps on 38 endpoints, the worst from a top register (``_171536_``)
  into ``u_port4``'s transmit queue (``u_tx.u_queue.rows[1][337]``); every
  other group meets, core_clk hold +17.3 ps at SS. The top's own timing with
  the partition's Liberty reads -7.2 ps; the gap is not traced beyond the
  late clock of ``u_port4`` below. The FF and shift-mode runs were stopped to
  leave the machine's memory to the sign-off checks and have not run.
- Clock trees, flat at SS: core_clk insertion 585.6 ps (limit 600) and skew
  129.2 ps (limit 100, fail) over 61,781 sinks with the 28 SRAMs; every rx
  and tx tree passes (145.3 / 9.7 ps and 165.0 / 9.9 ps). A probe of the same
  reading listed the sinks: the earliest at 456.5 ps are
  ``u_final.g_port[3].u_link``'s registers and two register-block
  synchronisers; 169 top sinks lie from 570 to 585.6 ps, and the latest 25
  (the probe printed no more) all belong to one clock gate's group,
  ``u_txbuf7.forward_data0``; partition 4's registers
  reach 550 to 570 ps (2,232 of them), behind the trunk net that the ECO's
  route rebuilt with a 97 um M2 segment (above). SRAM clock pins read 474.8
  to 562.3 ps, bank 0's ``u_fset_ram0`` latest.
- Gray and synchronised buses, flat at SS: 122 buses, 546 bits, worst
  701.8 ps from launch to first stage (limit 800, partition 4's deskew read
  pointers) and 53.9 ps spread (limit 200): pass; at FF 492.3 ps and
  26.2 ps: pass.
- Outline: partition utilisation 56.4%, widest channel 9.04 um, one row,
  aspect 6.000 (1,600.56 x 266.76 um): pass.
- SLVT share: partition 17.1%, top 3.7% of 123,687 cells, 13.1% over the
  hierarchy: pass.

Memory and run time
===================

The first layout group (placement, grid, routing, antenna, DRC and LVS) and
the first DRC and LVS group were stopped by the kernel's out-of-memory killer
while other runs shared the machine: the sign-off process held 28.6 GB and
31.9 GB. Run with no other large job, its memory rose to 29.7 GB while it
wrote the DRC windows and fell to 10.1 GB once the deck ran. The DRC check
runs the deck on 870 windows of the top, about three a minute on six jobs,
so a whole run takes about five hours. Grid took about 40 minutes, IR and
power about 95, and the constraint audit about 90 minutes a mode (the group ended after 4 h 40 min).

Not run
=======

- The sign-off routing check (stopped by memory, not run again) and the end
  of the DRC check (380 of 870 windows run by 10:00).
- Flat timing at FF and in shift mode on the routed databases.
- A second ECO round (``make top-eco2``), the slew repair and the scan_out
  buffers: committed after this run and not yet built.

Layout picture
==============

``runs/images/T19-top-final.png`` (the final database, from
``flow/common/save_image.tcl``).

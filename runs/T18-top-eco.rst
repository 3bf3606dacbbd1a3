.. ----------------------------------------------------------------------------
.. T18-top-eco.rst  The top's ECO stage on T17's routed database
.. ----------------------------------------------------------------------------

===============================================
T18: the top's ECO stage on T17's routed database
===============================================

T18 is ``make top-eco`` on T17's routed database with no design file
changed, fourteen threads for the detailed route, the machine to itself.

First run: stopped by DRT-1231
==============================

The stage as committed before T18 ran in one session from the Vt swap to the
detailed route. Its figures before the route repeat the scratch run recorded
under T17:

==========================================  ==============  ==============
Step                                        Setup (ps)      Hold (ps)
==========================================  ==============  ==============
Extracted, before the stage                 -42.1 (64)      -15.3 (181)
Vt swap (``eco_hold.tcl``), 336 cells       -42.1           -5.8 (23)
Sizing and hold buffers (``eco_buffer``)    +5.5 estimate   +3.0 estimate
==========================================  ==============  ==============

Figures in brackets count the endpoints below 0 ps. The sizing resized 39
cells (11 up, 28 to a faster Vt) and swapped pins on 6; hold repair added 49
buffers; the 8 SRAM clock pins on gated leaves moved to ungated ones; 253
nets were left to route. The detailed route then stopped in its first
iteration, 3 min 49 s in, with::

    [ERROR DRT-1231] Pin u_final.u_local.rows\[0\]\[20\]$_DFFE_PP_/SE does not have access point

No cell within 3 um of that flop in its row or the rows above and below was
added, resized or moved, and its scan-enable net kept
its wire. A detailed route started on a routed database runs its first three
iterations in incremental mode: each window keeps the wires of untouched
nets and looks for the pins that they touch, and stops when such a pin has no
access point inside the window. The flop's scan-enable pin has an M2 shape
from x = 610.465 to 611.483 um; the kept wire meets it on M2 at x = 610.470
um, the edge of a global-route cell (the cells are 0.570 um wide, and
610.470 = 1,071 x 0.570), while the pin's preferred access point lies at
x = 611.469 um, two cells further on. A window that ends at x = 610.470 um
holds the contact but no access point.

Changes
=======

- ``eco_buffer.tcl`` ends after the incremental global route and writes
  ``5_eco_buffer_placed.odb``; the detailed route runs in a session of its
  own (``eco_route.tcl``), which a stopped route can start again from.
- ``eco_pins.py`` lists the pins where a kept wire meets the pin's shape on
  a global-route cell's edge, away from the preferred access point, in a
  cell that does not hold that point. On this database it read 128,295
  routed signal nets and 855,778 wire contacts on pins and listed 230 pins
  (the failing one among them): 104 on M2 (47 scan enables, 34 scan inputs,
  23 data inputs), and 126 SRAM pins on M4 and M5. Without the edge
  condition the same test lists 81,416 pins, mostly pins reached at access
  points other than the preferred one, which the database does not store.
- ``eco_route.tcl`` clears the wires of the listed pins' nets, which keep
  their global-route guides, and routes. ``eco_retry.sh`` runs it again with
  the net of any further DRT-1231 pin cleared as well, four runs at most; on
  a stand-in command it added the pin of each failing run and passed, and it
  failed on a command that fails without such a pin and when its runs were
  used up.

The second run took the first run's database after the incremental global
route (written by the same script up to that point in a scratch folder)
into ``make top-eco-route``; the stage's fingerprint was then written by
make.

Detailed route of the ECO
=========================

``eco_route.tcl`` cleared 214 nets for the 230 listed pins and routed 479
nets in all. The router's own count after each iteration (``DRT-0199``):

=========  ==========  ==========
Iteration  Violations  Elapsed
=========  ==========  ==========
0          5,190       57 min
1          2,367       1 h 3 min
2          2,271       20 min
3          58          17 min
4          21          4 min
5          18          3 min
6          18          3 min
=========  ==========  ==========

From the seventh iteration the router alternated its guide and stubborn
tile passes: 6 violations from the seventh to the sixteenth, 16 after the
seventeenth, 4 to 10 up to the thirty-first, 1 from the thirty-second to
its last pass, the sixtieth. The route ended after 3 h 49 min 46 s (peak
40.2 GB) with one violation, which the router's report names as::

    violation type: Metal Spacing
        srcs: net:clock_trunk_pair2_out
        bbox = (529.5120, 200.3200) - (529.5840, 200.9920) on Layer M5

It lies on the top's core_clk trunk, a net that no step of the ECO changed
and that eco_pins.py did not list, and it names no second net. No further
DRT-1231 stop came (``eco_retry.sh`` used one run). The fillers went back
(940,740) and the database was written as the stage's result; the stage's
fingerprint was written by ``make build/shuf/eco.inputs``.

Each of the first three iterations walks the whole die, as T17's first
iteration did, since they run in incremental mode: together they took 2 h
21 min, against 3 h 50 min for T17's first three.

Timing after the ECO's route
============================

In a scratch session, the routed ECO database was extracted with the
stage's own script (``eco_extract.tcl``) and read at both corners with
propagated clocks (``set_propagated_clock``, 5% derates from the SDC):

- setup -7.2 ps on 2 endpoints (TNS -8.0 ps): ``u_txbuf3.stored[8]``
  -7.2 ps and the final set's ``g5_word1[85]`` -0.8 ps;
- hold -38.5 ps on 197 endpoints, the worst at the write data of bank 0's
  ``u_fset_ram0`` (``wd_in[57]`` -38.5, ``wd_in[118]`` -36.5,
  ``wd_in[16]`` -33.1 ps), whose clock arrives at 442.8 ps.

The step's own estimate before the route was +5.5 / +3.0 ps. It counted the
wire of each moved SRAM clock pin as zero, since the extracted parasitics
had none for them: the eight moved pins add an SRAM's clock load and a new
wire to eight ungated leaves, which delays those leaves and any SRAM or
register on them. Bank 0's ``u_fset_ram0`` sits on the leaf
``clknet_3_5__leaf_clock_free3_11_out``, to which the step moved bank 0's
``u_fset_ram1`` (13 pins on that leaf after the move); the leaf's arrival
before and after the move was not read. The next ECO round has to read the moved clock wires first
(estimated or extracted) and repair hold after that.

Not run
=======

The final stage (GDS, the final extraction and report), the sign-off run on
the top and the own checks on the routed top have not run on this database.
The one spacing violation on the trunk stays for a scripted repair on the
routed database; it was not looked at in the layout.

Layout picture
==============

``runs/images/T18-top-eco.png`` (the routed ECO database, from
``flow/common/save_image.tcl``).

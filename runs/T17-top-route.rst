.. ----------------------------------------------------------------------------
.. T17-top-route.rst  First complete detailed route of the top
.. ----------------------------------------------------------------------------

=============================================
T17: first complete detailed route of the top
=============================================

T17 is ``make top-route`` from T16C's global route, with no file changed,
on fourteen threads (``TOP_ROUTE_CORES=14``) with the machine to itself apart
from one core, which ran the E1 checks. It is the first detailed route of
the top to reach its end: no violation is left after nine iterations, in
4 h 45 min of routing at a peak of 39.9 GB.

Iterations
==========

The router's own count after each iteration (``DRT-0199``) and the time it
printed for each:

=========  ==========  ==========
Iteration  Violations  Elapsed
=========  ==========  ==========
0          61,634      1 h 21 min
1          11,699      1 h 32 min
2          9,509       57 min
3          529         30 min
4          60          9 min
5          22          4 min
6          7           1 min
7          7           1 min
8          0           8 min
=========  ==========  ==========

The first three iterations take 3 h 50 min, and T15R and T16R, which were
stopped in the first two, could not show the drop in the fourth. The
partition's route had the same shape (11,404, 1,222, 785, 32), with 5 to 17
times fewer violations.

Where the violations stayed
===========================

The violation reports after each iteration put the stubborn ones in the zone
that T16's route guides pointed to, the dense logic between the south pins
and the final set's SRAMs (x = 700 to 900 um):

===========  ==========  ====================  ======================
Iteration    Violations  In x = 700 to 900 um  Mostly on
===========  ==========  ====================  ======================
1            11,699      7,808 (67%)           M2 4,401, M3 3,180
2            9,509       6,956 (73%)           M2 3,528, M3 2,636
3            529         422 (80%)             M2 218, M3 136
===========  ==========  ====================  ======================

Most are end-of-line keep-out and metal spacing on M2 to M4. The zone
costs most of the route's time, and a lower placement density there, which
T16 pointed to, remains the change that would shorten it.

Result
======

==================  ===================
Wire                2,329,803 um
M2 / M3 / M4        402,415 / 502,339 / 596,189 um
M5 / M6 / M7        237,194 / 542,615 / 49,048 um
Vias                1,697,294
Antenna (router)    0 nets, 0 pins
==================  ===================

.. image:: images/T17-top-route.png

The routed top (``flow/common/save_image.tcl``; supply nets, M1 and M2
hidden). Wire is densest over and below the final set's SRAM row in the
centre and under the partitions' south edges.

Timing
======

Read with the extracted parasitics of the ECO stage (one extraction corner,
loaded for SS and FF) before any ECO, the routed top misses setup on 64
endpoints (worst -42.1 ps, TNS -1,343 ps) and hold on 181 (worst
-15.3 ps). The fifteen worst setup endpoints are all on ``entry_word[1]`` of the final
set's bank 0, behind ``u_final.u_fset.sweep_busy``::

    487.9  clock network delay (propagated)
    777.2  ^ _111451_/Y (AND2x2_ASAP7_75t_R)   13 loads, slew 276.6 ps
    947.5  v _111460_/Y (NAND2x1_ASAP7_75t_R)   8 loads, slew 175.8 ps
   1148.6  ^ _163736_/Y (AOI21x1_ASAP7_75t_R)   5 loads, slew 279.0 ps
   1433.4  ^ ...entry_word[1][41]/D
    433.0  clock network delay (propagated), capture
    -42.1  slack (VIOLATED)

Small RVT gates drive the sweep's write enables over the bank's rows, and
the capture clock arrives 55 ps before the launch clock. The global route
stage repaired setup on its worst tenth only, with +0.6 ps left, and the
routed wires took the rest. The ECO stage had no setup repair; it now sizes
and buffers the failing paths on the routed database before its hold
buffers (``eco_buffer.tcl``).

The ECO stage then ran as far as its detailed route: the Vt swap took hold
from -15.3 to -5.8 ps (336 cells to RVT, 23 endpoints below 0 ps and 51
below the 3 ps margin), and ``eco_buffer.tcl`` moved the 8 SRAM clock pins
to ungated leaves and put 49 hold buffers in. This was the version without
the setup repair, and its detailed route was stopped before its first
iteration ended.

The new ``eco_buffer.tcl`` then ran on a scratch copy of the Vt-swapped
database as far as its detailed route, which was stopped at its start. Its
setup repair resized 39 cells (11 up, 28 to a faster Vt) and swapped pins
on 6, which took setup from -42.1 to +5.5 ps with no endpoint below 0 ps;
its hold repair put 49 buffers in (+3.0 ps), and detailed placement moved
no cell by more than 0.6 um. These are the resizer's figures, with
estimated parasitics on the 253 nets that the step touched, so they hold
only until the detailed route and the final stage's extraction:

==============  ===========  ==========
Step            Setup (ps)   Hold (ps)
==============  ===========  ==========
Routed          -42.1        -15.3
Vt swap         -42.1        -5.8
Sizing          +5.5         n/r
Hold buffers    n/r          +3.0
==============  ===========  ==========

Not yet run
===========

The ECO stage with its setup repair, the final stage's GDS, the sign-off
run and the project's own checks on the routed top have not run to their
end. Four sign-off checks ran on the routed database with ``--only``:
placement and macros pass, antenna has nothing to judge since the kit has
no antenna rules (the router found no antenna violation), and grid finds
1,935,184 supply pins on no net, those of the fillers and buffers added
after the floorplan, which the final stage's ``global_connect`` ties.

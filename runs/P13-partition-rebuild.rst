.. ----------------------------------------------------------------------------
.. P13-partition-rebuild.rst  The partition built again on the RTL of U3
.. ----------------------------------------------------------------------------

==================================================
P13: the partition built again on the RTL of U3
==================================================

P13 is ``make port-views CORES=10`` from synthesis on the RTL of run U3, whose
decoder steps begin at any block of a stripe. It took 2 h 5 min to the views.

Results by stage
================

The flow's own reports gave these figures.

==================  ================================================================
Stage               Result
==================  ================================================================
Synthesis           35,103 cells, against 34,512 in run P12 (the carry register
                    and the wider block multiplexers)
Clock tree          setup +63.2 ps, hold +4.8 ps after the stage's repair
Detailed route      11,209, 1,232, 836 violations in the first three iterations,
                    0 after the seventh
Hold ECO            543 cells swapped to RVT in three rounds; setup +79.3 ps,
                    hold +6.0 ps at both corners, with extracted parasitics
==================  ================================================================

Sign-off
========

A sign-off run on these views (``signoff run signoff/shuf_port.toml -j 7``)
was stopped after 16 of its checks had reported, since one had failed::

    FAIL  electrical   11 of 13 items passed, 648 s
            fail slew/func/FF: 28 pins over; worst _43512_/A1 0.3315 ns (at most 0.32), _43509_/A1 0.3315 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 651 s

Lock, design, placement, size, structure, lvs, grid, crossings, equiv,
parasitics, corners and slack had passed. All 28 pins are on one net of 104
pins (``net3015``, a read select of lane 3's deskew FIFO), driven by a
BUFx10 in LVT. The same pins read 319.9 ps at SS. Input capacitance is higher
at FF in the kit's Liberty (NAND2x1 in LVT, pin A: 1.134 fF against 0.957 fF
at SS), and the flow's repairs, which read estimated parasitics, left the
net just under the limit at SS.

Swapping the driver to SLVT in the hold ECO left 26 of the 28 pins over the
limit, so that change was not kept. The partition's ECO stage now runs the
top's ECO steps after the Vt swaps: ``eco_buffer.tcl`` repairs the nets over
the slew or capacitance limit at either corner with a 5% margin, and
``eco_route.tcl`` routes the touched nets again in detail. On this database
it added one buffer, resized or moved 25 cells and left 0 pins over the
limit by its own reading; 91 nets went to the detailed router, with the wires
of the 37 nets of pins at risk cleared (``eco_pins.py``).

The ECO's detailed route was stopped at the end of the session's working time
in its third iteration. The router's first iteration, which ran over the whole
block, left 898 violations, and its second 441, in 1 h 20 min on four threads
beside other runs. No ECO database was written, so the final stage and the
views did not run again: the views in use are the first ones, with the slew
miss. The sign-off has not run on a database of the new ECO stage. Whether its
route can end in reasonable time, or needs the nets held as in the top's ECO,
is still open.

.. ----------------------------------------------------------------------------
.. P8-partition-hold.rst  Partition hold margin and the hold ECO
.. ----------------------------------------------------------------------------

=============================================
P8 and P9: partition hold margin and hold ECO
=============================================

P8: a larger margin in the tree's repair
========================================

P6 kept only +0.2 ps of hold at sign-off, and hold inside a block reads 4 to 6
ps worse in flat timing at the top than in the block alone. P8 took P7's
placement (clock gates sized to ICGx4) through the tree stage with a hold
margin of 12 ps instead of 5:

==========  ===========  ============  ====================================
Stage       Setup at SS  Hold (worst)  Notes
==========  ===========  ============  ====================================
Tree, P7    +58.8 ps     +5.0 ps       1,771 hold buffers
Tree, P8    +58.8 ps     +12.0 ps      4,082 hold buffers
Global, P8  n/a          n/a           105 more, 6,036 um2 of cells (58.6%)
==========  ===========  ============  ====================================

The repair's worst endpoints were the deskew FIFOs' input registers
(``data_in``), at -137 ps before it started. Where the extra cells went was not
counted. At 58.6% of the 10,302 um2 core the partition would miss the
specification's 58%, so P8 was stopped in its first detailed-routing pass and
the margin went back to 5 ps. The remaining margin now comes from a hold ECO
on the routed database, which adds no area.

Hold ECO
========

``flow/common/eco_hold.tcl`` runs between detailed routing and the final
stage at both levels. It extracts the routed database (OpenRCX, the kit's
rules), reads the parasitics for each corner, and lists every endpoint whose
hold slack is below the margin (6 ps in the partition, 3 ps at the top). For
each, it walks the shortest path from the endpoint back to the launching
register and swaps cells to their RVT twins until the endpoint holds the
margin. A swap that leaves any path through the cell with less than 5 ps of
setup is undone. The LVT, SLVT and RVT cells of the kit share one footprint
and pin layout, so no cell or wire moves.

A first version put a kit delay cell (HB1 to HB4) ahead of each short
endpoint, legalised only the new cells and destroyed the wires of the touched
nets before an incremental global route and a detailed route. On P6's routed
database with a 3 ps margin it placed 19 cells without trouble, but the
detailed router then laid out every net again from its guides over the
existing wires: 572,020 violations at 60% of its first pass, 36 minutes in on
two threads. That run was stopped and the version dropped.

The swap version on the same database (P6, one thread):

==================  ===========  ============  ==========================
Database            Setup at SS  Hold (worst)  Notes
==================  ===========  ============  ==========================
P6 routed, before   +53.6 ps     +0.2 ps       equal to P6's sign-off
after round 1       n/a          n/a           377 endpoints, 377 swaps
after round 2       +53.6 ps     +6.0 ps       12 more, 0 undone
==================  ===========  ============  ==========================

The run took eight minutes, most of it in extraction and the first timing
update. The swapped database was not taken on to a sign-off run.

P9: partition with the hold ECO
===============================

P9 is the committed flow from P7's placement: clock gates sized to ICGx4, a
5 ps hold margin in the tree's repair, and the hold ECO at 6 ps. Detailed
routing ran on 14 threads:

==========  ==========  ===========  ============  =========================
Stage       Run time    Setup at SS  Hold (worst)  Notes
==========  ==========  ===========  ============  =========================
Tree        about 4 m   +58.8 ps     +5.0 ps       1,771 hold buffers
Global      about 9 m   +37.8 ps     n/a           210 more, no overflow
Detailed    69 m 50 s   n/a          n/a           0 violations, 4 passes
Hold ECO    about 3 m   +67.8 ps     +6.0 ps       524 cells to RVT, from +0.3
Final       about 5 m   +67.8 ps     n/a           5,808 um2 of cells
==========  ==========  ===========  ============  =========================

The own checks on P9's final database (SS, extracted) passed:

=====================  ================  =========  ======
Check                  Measured          Limit      Result
=====================  ================  =========  ======
core_clk insertion     199.7 ps          220 ps     pass
core_clk skew          28.4 ps           100 ps     pass
rx_clk insertion/skew  143.5 / 9.7 ps    350 / 80   pass
tx_clk insertion/skew  163.3 / 9.9 ps    350 / 80   pass
utilisation            56.4%             58%        pass
SLVT share             17.1%             25%        pass
=====================  ================  =========  ======

The first sign-off run on P9 failed routing, drc and lvs, with 23 checks
passing. Two causes were found:

- The ECO extracted the database in the session that then wrote it, and
  ``extract_parasitics`` drops the router's patch wires. Routing read 17,243
  M2 minimum-area markers and 1,809 M3 corner-spacing markers, and the deck
  10,860 V1 enclosures. Extraction now runs in a session of its own
  (``eco_extract.tcl``) that writes no database.
- KLayout split nine M2 wires whose first or last segment is shorter than
  half the wire's width and lost a piece of each (``gds/wires`` in lvs and
  drc; the merge log warned "Joining path ... short-edged begin or end
  segments"). The GDS is now streamed with ``joined-paths`` set in the
  generated technology file, and the merge gave no such warning.

The ECO gave the same swaps after the change (524, hold +0.3 to +6.0 ps),
and the own clock, outline and SLVT checks gave the same figures on the new
final database. The second sign-off run (``signoff run --record``, twelve
threads, 23 minutes) ended in SIGNOFF PASS with 26 checks passing and its
figures written to ``runs/signoff.csv``:

=====================  ============
Figure                 Value
=====================  ============
Setup slack, SS        +67.4 ps
Hold slack, worst      +6.0 ps
Power                  14.82 mW
Cell area              5,774.3 um2
Core area              10,302 um2
=====================  ============

Flat timing of P9 inside the top was not run, since the top is not routed.

.. figure:: images/P9-partition-final.png

   P9 after routing and fill, 187.38 x 57.78 um.

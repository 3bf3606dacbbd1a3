.. ----------------------------------------------------------------------------
.. T2-top-place.rst  Top placed with a placeholder partition abstract
.. ----------------------------------------------------------------------------

==============================
T2: top through placement
==============================

The top was floorplanned and placed with the RTL of the commit that added the
bench (the RTL changed during the run, so a snapshot of it was used) and with a
placeholder abstract of the partition, 150 x 54 um, since the partition flow
writes no views yet. The floorplan script placed every macro and pin by query::

    floorplan: partitions step 160.704 um, channel 10.692 um, M5 straps every 2.976 um
    floorplan: SRAM row at y 38.88 to 122.88, centre group from 373.104 um
    floorplan: 2136 north, 499 south, 10 west, 8 east pins

Two faults were fixed on the way. Detailed placement refused 4,536 end caps in
the row pieces between the partitions (``DPL-0004 Placed in rows check
failed``), so the floorplan removes the rows of the partition band. The top's
M5 straps did not line up with the partitions' own (``FLW-0920 post_pdn.tcl:
400 partition VDD straps have no top M5 strap in line``), because pdngen counts
the strap offset from the first M5 track past the core edge, and the grid
script now takes the phase from there.

Timing at SS with placement parasitics and ideal clocks:

==========================  ============
Figure                      Value
==========================  ============
WNS setup                   -348.8 ps
TNS setup                   -21,979 ps
Worst hold (no tree)        -2.0 ps
Standard cells placed       104,184
==========================  ============

The worst path runs from the merge's G2 data register, bit 127 (the end-marker
flag), to the read pointer of the receive buffer of link 6, 1,302 ps against
954 ps. Its end points match the rewind of a buffer's read pointer when rows
behind an end marker were granted, which starts from that flag at G2. The path
was not traced cell by cell. The ring and reset bounds meet with 225 ps or
more.

The partition is now 187.38 um wide (run P3), so the top outline of
1,300 x 217 um no longer holds eight partitions with channels of 12 um. At 6:1
the top becomes about 1,600 x 267 um. This, the path above and the top's size
are open.

.. image:: images/T2-top-place.png

.. ----------------------------------------------------------------------------
.. S6-scan-reset-drivers.rst  Reset drivers kept off the scan chains
.. ----------------------------------------------------------------------------

==========================================
S6: reset drivers kept off the scan chains
==========================================

The shift-mode crossing entries of both sign-off configurations rest on the
tester holding every reset pin inactive. Two kinds of plain flop broke that
reason: the partition's ``writer_rst_n``, a ``core_clk`` flop that clears the
transmit reset synchroniser ``u_sync_tx_reset``, and the top's core reset
delivery stages (``u_reset.g_delivery[*].chain``), which drive each partition's
``core_rst_n`` and through it the lane and read reset synchronisers. The scan
swap made them scan flops and the stitch put them on chains, so in shift those
synchronisers were cleared by shift data.

``scan_swap.tcl`` now traces back from every ``SETN`` and ``RESETN`` pin, and from
every reset pin of a hard macro, through logic and flops, and leaves the flops
that it finds unswapped. The partition's floorplan check fails on any scan
flop in that cone, and ``make port-check-fails`` shows it failing on a copy of
the placed partition with ``writer_rst_n`` swapped back.

Results
=======

Partition and top synthesised and floorplanned from the tree of this change
(partition also placed); the partition's RTL was that of run P9::

    [INFO FLW-0914] scan_swap.tcl: writer_rst_n$_DFF_P_ drives a reset and stays off the chains
    [INFO FLW-0912] scan_swap.tcl: 7303 flops swapped to SDFH, 140 synchroniser flops and 1 reset drivers kept

    [INFO FLW-0914] scan_swap.tcl: u_reset.g_delivery\[7\].chain\[2\]$_DFF_P_ drives a reset and stays off the chains
    [INFO FLW-0912] scan_swap.tcl: 28139 flops swapped to SDFH, 4 synchroniser flops and 24 reset drivers kept

The 24 flops at the top are the three stages of each of the eight copies that
feed a partition. The copies for the transmit buffers and the top's own logic
drive synchronous resets only and stay on the chains.

===========================================  ==========================================
Check                                        Result
===========================================  ==========================================
Partition floorplan check, placed            passes, six chains of 4,162, 925 and
                                             4 x 554 flops, "no scan flop drives an
                                             asynchronous reset"
The same check, ``writer_rst_n`` swapped     fails: "1 scan flops drive an asynchronous
                                             reset: writer_rst_n__scan"
===========================================  ==========================================

Not run: the scan shift simulation and the sign-off crossing check in shift
mode on a database with this change; both run with the next layout of each
level.

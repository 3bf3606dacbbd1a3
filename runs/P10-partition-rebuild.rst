.. ----------------------------------------------------------------------------
.. P10-partition-rebuild.rst  Partition built again on the mended RTL
.. ----------------------------------------------------------------------------

================================================
P10: partition built again on the mended RTL
================================================

The partition was built from synthesis on the RTL of run B8 with the scan
swap of run S6 (``make port-views``, four threads on cores 11 to 14). Each
stage was judged before the next. The detailed route had not ended when the
session closed, so this record stops at global route, and the ECO, final and
view stages did not run.

Results by stage
================

===================  ================================================================
Stage                Result
===================  ================================================================
Synthesis            34,471 cells (34,375 in run P6); 7,331 flops swapped to scan,
                     ``writer_rst_n`` kept as a reset driver
Placement            52.0% (5,357 of 10,302 um2); floorplan check passes, six
                     chains of 4,178, 937 and 4 x 554 flops; the early sign-off
                     run (constraints, exceptions, taps) passes
Clock tree           setup +131.56 ps at SS, TNS 0
Global route         no overflow (M2 62.9%, M3 31.4%, M4 36.4%, M5 2.2% of
                     capacity), 234,328 um of wire; setup +78.70 ps, hold +4.83 ps
                     at the worst clock after the stage's repair, TNS 0 for both
Detailed route       11,354 violations after the first iteration (51 min, peak
                     11.9 GB); stopped in the second iteration at this landing
===================  ================================================================

The global route report's worst hold paths per clock read +4.83 to +6.14 ps,
and core_clk's minimum period 914.78 ps against the 1,000 ps cycle.

Checks on this build
====================

``signoff run signoff/shuf_port.toml --only gatesim -D
layout=build/shuf_port/cts.odb`` passes 24 of 24 items (1,623 s): every bench
run from three random starts and from all ones, on the synthesised netlist and
on the netlist after the clock tree, with scan. A run with ``--only`` is no
sign-off, and the clock tree's netlist is not the final one.

The scan shift simulation on the placed database passes 6 of 6 chains (221 s)::

    chain 5  rx_clk3  length 554  inversions 554  shifted 512 bits  PASS
    scan shift: PASS (6 chains of build/shuf_port/place.odb, 221 s)

Not run: the detailed route to its end, the hold ECO, the final stage, the
hand-off views, the partition's sign-off run and the own checks on a routed
database. The top was synthesised on this RTL (105,120 cells, 105,160 before)
and not placed.

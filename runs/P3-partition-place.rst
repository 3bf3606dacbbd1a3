.. ----------------------------------------------------------------------------
.. P3-partition-place.rst  Partition placed with the real RTL
.. ----------------------------------------------------------------------------

=========================================
P3: partition through detailed placement
=========================================

The first synthesis of the full partition gave 33,062 cells and 4,681 um2,
27% more cells than the plan's 26,000. With the plan's growth of 19% for scan,
clock trees and repair at 58% utilisation, the core needs about 9,600 um2, so
the outline was widened from 150 x 54 um to 187.38 x 54 um and the height kept
for the north band. Eight partitions and seven channels of 12 um then need
about 1,583 um, against the plan's top of 1,300 um, so the top outline must be
set again at RTL freeze.

P3 ran on the RTL with the epoch protocol. Synthesis gave 34,201 cells and
4,845 um2 with 7,428 flops and 89 clock gates. Scan swapped 7,288 flops and
left the 140 synchroniser flops off the chains (core_clk 4,163, tx_clk 909,
each rx_clk 554).

::

    group          check corner   WNS (ps)     TNS (ps)  failing endpoints
    core_clk       setup slow        171.1          0.0        0     8546
    core_clk       hold  fast          1.4          0.0        0     8546
    path delay     setup slow        291.8          0.0        0      740
    rx_clk0        setup slow        575.2          0.0        0     1136
    rx_clk0        hold  fast         -1.7        -38.6       30     1136

The hold misses on each lane clock are the pin-to-input-register paths, timed
with a minimum input delay of 0. Every picosecond of lane-clock insertion will
add to them, so the lane trees must stay short at the input registers or the
PHY must give a minimum hold. The floorplan check passed on P3. Clock trees,
routing and the static drop were not run.

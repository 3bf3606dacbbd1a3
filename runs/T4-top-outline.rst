.. ----------------------------------------------------------------------------
.. T4-top-outline.rst  Top at 6:1 with the real partition outline
.. ----------------------------------------------------------------------------

=========================================
T4: top at 6:1 and a first core_clk trunk
=========================================

The top was floorplanned again around the partition's real outline,
187.38 x 54 um, at 6:1. The floorplan script printed::

    floorplan: partitions step 196.416 um, channel 9.036 um, M5 straps every 2.976 um
    floorplan: SRAM row at y 79.92 to 163.92, centre group from 533.04 um
    floorplan: die 1600.56 x 266.76 um, partition band 207.63 to 261.63,
               north band 43.71 um, south band 78.84 um

It was placed with the RTL of the first timing round and with early partition
views written from the placed partition. Those views carry the untreed
partition's clock paths (a minimum of 1,233 ps and a maximum of 2,777 ps), so
every path through a partition pin read more than a nanosecond short
(-1,361 ps from ``scan_in[0]`` into ``u_port0``), and placed timing of this
run says nothing about the RTL. Early views need a partition with a clock
tree at least.

The first core_clk trunk was built by script along the strip, from a riser
at the south pin through a root and two branch nodes to eight leaves. It gave
1,083 ps to the last trunk node and 1,502 ps at the pin of ``u_port0``,
against 300 ps, because the leaf buffer drove 1,033 fF with an 790 ps slew::

     1   45.15   22.63   33.20  538.85 v clock_trunk_riser/Y (BUFx16f_ASAP7_75t_L)
     2   71.92   46.65  167.31  706.17 v clock_trunk_root/Y (BUFx16f_ASAP7_75t_L)
     1 1032.89  790.28  334.24 1417.87 v clock_leaf0/Y (BUFx16f_ASAP7_75t_L)

The register columns came out between 834 and 1,056 ps, and the balancing step
then delayed the partition pins towards them. The trunk needs shorter
segments on M6 and M7 with the leaves split, and the top's register tree
needs clusters, before the clock can meet 600 ps through the hierarchy. The
top's clock tree, routing and sign-off have not been run.

.. image:: images/T4-top-place.png

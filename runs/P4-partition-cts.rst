.. ----------------------------------------------------------------------------
.. P4-partition-cts.rst  Partition clock trees, hold repair and routing
.. ----------------------------------------------------------------------------

====================================================
P4: partition clock trees, hold repair and routing
====================================================

The partition of run P3 (the RTL before the resynchronisation fix) was taken
through the new clock-tree, global-route and detailed-route stages of the
flow. The trees were built with clock wires estimated on M5, and timing was
repaired after the tree at both corners, with the scan enable left free so
that shift paths also got hold repair.

Hold repair found 3,194 endpoints and inserted 2,474 hold buffers, most of them
on the lane inputs, which are timed at the pin with a minimum input delay of 0
and so lose the whole lane-tree insertion to hold::

    [INFO RSZ-0046] Found 3194 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2474 hold buffers.

The own clock script on the tree database (placement parasitics, SS) gave:

=========  ======  ==============  ==========  =========  ==========
Clock      Sinks   Insertion (ps)  Limit (ps)  Skew (ps)  Limit (ps)
=========  ======  ==============  ==========  =========  ==========
core_clk   4,225   239.1           220         37.4       100
rx_clk*    2,264   173.0           350         22.0       80
tx_clk     969     206.8           350         25.6       80
=========  ======  ==============  ==========  =========  ==========

core_clk misses the plan's 220 ps share inside the partition by 19 ps. The
lane and transmit trees meet their limits.

=================================  ==================
Figure after the tree and repair   Value
=================================  ==================
Setup at SS, worst                 +357.6 ps, TNS 0
Hold at SS, worst                  +187.5 ps
Hold at FF, worst                  +82.0 ps
Cells                              37,790
Cell area                          5,874.5 um2
Utilisation of the core            61.18%
Global route overflow              0 on M2 to M5
=================================  ==================

The hold buffers took utilisation to 61.2%, above the specification's 58%, so
the partition's outline must grow. At 58% the cell area of this run needs a
core of 10,128 um2, about 195.4 um wide at the present height. The first
detailed route was stopped after its first pass left thousands of violations
and fill cells were moved after routing. The rerun's passes left 12,285, then
1,622, then 1,172 violations, each pass taking 30 to 40 minutes on six
threads. Detailed routing had not ended when this record was written,
so no DRC count, GDS or routed views exist from this run, and the partition
has not been rebuilt on the RTL with the resynchronisation fix.

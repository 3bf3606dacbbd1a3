.. ----------------------------------------------------------------------------
.. P2-adder-map.rst  Partition: stock adder map against plain mapping
.. ----------------------------------------------------------------------------

=====================================
P1 and P2: adder mapping in synthesis
=====================================

The first placement of the partition with the flow's stock synthesis settings
(run P1) left ``core_clk`` short at the slow corner::

    group          check corner   WNS (ps)     TNS (ps)  failing endpoints
    core_clk       setup slow        -86.5       -180.8        4     8492

The four failing endpoints were not traced. The stock map builds adders from
the kit's full-adder cells. Run P2 used the same RTL with an empty adder map
and synthesis without its own ABC pass, so that ABC maps the adders with the
rest of the logic::

    core_clk       setup slow        164.8          0.0        0     8492

=======  ============  ============  ==========  =====
Run      Cells         Area (um2)    WNS (ps)    SLVT
=======  ============  ============  ==========  =====
P1       33,520        4,795         -86.5       8.9%
P2       34,155        4,834         +164.8      12.3%
=======  ============  ============  ==========  =====

The flow keeps the P2 settings for both levels. Hold at the fast corner was
not repaired in either run.

.. ----------------------------------------------------------------------------
.. K1-own-checks.rst  Own checks on the placed databases
.. ----------------------------------------------------------------------------

=====================================
K1: own checks on placed databases
=====================================

The project's own checks (flat timing, Gray buses, clock insertion and skew,
SLVT share and outline) were first run on copies of the placed partition (P3)
and the top of T2, with netlists and placement-estimate parasitics written
from the databases and ideal clocks. Each check was also run on a bad input
and failed as it should (``make -f scripts/checks.mk check-fails``).

=================================  =============================  ======
Check                              Figure                         Result
=================================  =============================  ======
Gray buses, partition, SS          168.4 ps worst, 63.0 spread    pass
Gray buses, flat, 122 buses, SS    168.4 ps worst, 63.0 spread    pass
Gray buses, flat, FF               81.9 ps worst, 27.3 spread     pass
SLVT share, partition              14.2%                          pass
SLVT share, top's own cells        4.0%                           pass
SLVT share, whole hierarchy        11.3%                          pass
Partition utilisation (placed)     55.6%                          pass
Flat setup, func, SS               -348.8 ps (core_clk)           fail
Flat hold, func, FF                -18.7 ps (SRAM ``ce_in``)      fail
=================================  =============================  ======

The flat run also showed the top's core reset delivery failing its 800 ps
bound into the partitions' lane reset synchronisers by 113.9 ps, which only
flat timing sees. Hold was not yet repaired in either database. The Gray-bus
figures do not include the launch clock's arrival, since no tree was built,
and the flat clock script did not finish on the untreed top (about 27,000
sinks on one net) and was stopped.

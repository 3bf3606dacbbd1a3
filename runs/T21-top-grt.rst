.. ----------------------------------------------------------------------------
.. T21-top-grt.rst  The top laid out again on P12's views
.. ----------------------------------------------------------------------------

=======================================================
T21: the top on the bounded-hold RTL and P12's views
=======================================================

T21 is ``make top-grt`` (eight threads on cores 4 to 11) on the RTL of run U2
with the views of the routed partition P12. The flow is that of run T20. The
place image is ``runs/images/T21-top-place.png``.

Results by stage
================

The flow's own reports gave these figures.

===================  ================================================================
Stage                Result
===================  ================================================================
Synthesis            105,120 cells, as in run T20 (8 minutes)
Placement            112,429 cells after detailed placement; 82 minutes, 61 of
                     them in routability-driven global placement, beside the
                     partition's sign-off run
Clock tree           213 delay buffers at the leaves, none at the trunk taps; setup
                     -7.56 ps, hold +4.03 ps by the stage's own estimate after
                     3,773 hold buffers; 123,092 cells; 27 minutes
Global route         no overflow after 10 extra iterations (M2 12.8%, M4 13.2%,
                     M6 11.4% of capacity), 2,667,949 um; 33 minutes after 12
                     minutes of pin access
Repair at global     before: setup -17.4 ps, hold -26.6 ps (the worst at an SRAM
route                enable of bank 0); stopped in its first iterations
===================  ================================================================

The tree stage's balance rounds end with the partition pins at 324.9 ps, the
partitions' registers at 461.3 to 496.2 ps and the median arrivals of the 221
register groups at 461.7 to 516.4 ps (95% by 492.8 ps), a spread of 54.7 ps
against 45.8 ps in run T20. The latest groups are in columns 3 and 4, which
took no delay at their taps::

    column 3, 70 groups, median 466.4 ps, latest 519.3 ps, 0 delay buffers at the tap
    column 4, 56 groups, median 461.5 ps, latest 512.9 ps, 0 delay buffers at the tap
    round 4, partition pins 324.9 ps, registers inside 461.3 to 496.2 ps, 221 groups 461.7 to 516.4 ps (95% by 492.8)

Not run
=======

The global route stage was stopped during its repair, at the end of the
session's working time, so no global route database was saved and the stage
runs again from the saved tree database. The detailed route, both ECO rounds,
the final stage, the top's sign-off run and the flat checks did not run on
this build.

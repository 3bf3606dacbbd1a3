.. ----------------------------------------------------------------------------
.. T22-top-cts.rst  The top placed and given its tree on P13's views
.. ----------------------------------------------------------------------------

=====================================================
T22: the top on the RTL of U3 and P13's first views
=====================================================

T22 is ``make top-grt`` (eight threads on cores 4 to 11) on the RTL of run U3
with the views that run P13's first build wrote, before its slew ECO. The flow
is that of run T21.

Results by stage
================

The flow's own reports gave these figures.

===================  ================================================================
Stage                Result
===================  ================================================================
Synthesis            105,120 cells, as in run T21 (5 minutes)
Placement            68 minutes, 54 of them in global placement, beside the
                     partition's build and bench runs
Clock tree           169 delay buffers, one of them at a trunk tap; setup
                     -3.91 ps, hold -1.11 ps by the stage's own estimate after
                     3,455 hold buffers; 27 minutes
Global route         stopped in its 11th extra iteration to remove overflow, at the
                     end of the session's working time; no database saved
===================  ================================================================

The tree stage's balance rounds end with the partition pins at 325.2 ps, the
partitions' registers at 456.5 to 497.6 ps and the median arrivals of the 221
register groups at 460.1 to 511.2 ps (95% by 493.3 ps), a spread of 51.1 ps
against 54.7 ps in run T21::

    column 3, 69 groups, median 463.1 ps, latest 512.8 ps, 0 delay buffers at the tap
    column 4, 57 groups, median 469.2 ps, latest 521.2 ps, 0 delay buffers at the tap
    round 4, partition pins 325.2 ps, registers inside 456.5 to 497.6 ps, 221 groups 460.1 to 511.2 ps (95% by 493.3)

Not run
=======

The global route stage was stopped, so it runs again from the saved tree
database. The views that the top read still carry the partition's slew miss
at FF (run P13); the partition's ECO stage changes only nets inside the
partition, but if its views change, the top's stages from the floorplan on
run again. The detailed route, both ECO rounds, the final stage, the top's
sign-off run and the flat checks did not run on this build.

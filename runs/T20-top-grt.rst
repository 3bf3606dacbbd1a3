.. ----------------------------------------------------------------------------
.. T20-top-grt.rst  The top placed, clocked and globally routed on new views
.. ----------------------------------------------------------------------------

==============================================================
T20: the top to global route on the mended RTL and P11's views
==============================================================

T20 is ``make top-grt`` (eight threads) on the RTL of run B8 with the views
of the routed partition P11, and with the top's flow changes made after run
T19: SRAM clock pins kept off gated leaves, the trunk's supplies tied before
it is marked dont_touch, and the stages' own repairs. The place image is
``runs/images/T20-top-place.png``.

Clock tree balance
==================

The first tree stage delayed each trunk tap as a whole until the median
register group of its column met the target (the partition pins' arrival
plus the partition's own insertion, 478 ps). Two columns whose median was
433 ps took two delay buffers each, and their latest groups went from 509 to
561 ps::

    round 0, partition pins 325.1 ps, registers inside 461.5 to 495.3 ps, 221 groups 402.8 to 509.0 ps (95% by 494.4)
    column 2, 29 groups, median 433.0 ps, 2 delay buffers at the tap
    column 5, 29 groups, median 432.5 ps, 2 delay buffers at the tap
    round 3, partition pins 325.1 ps, registers inside 461.5 to 495.3 ps, 221 groups 462.1 to 561.2 ps (95% by 526.9)

That spread matches the flat skew of run T19 (129.2 ps over the hierarchy,
its latest sinks behind one transmit buffer's gate). The stage was stopped
there, and a tap's delay is now limited so that its column's latest group
passes the target by half a buffer at most. Every column's latest group was
already within 31 ps of the target, so no tap took a delay, and each early
group took its own (204 delay buffers in all)::

    column 4, 55 groups, median 462.8 ps, latest 509.0 ps, 0 delay buffers at the tap
    round 3, partition pins 325.1 ps, registers inside 461.5 to 495.3 ps, 221 groups 462.1 to 507.9 ps (95% by 493.8)

So the groups' median arrivals and the partitions' registers lie between
461.5 and 507.9 ps by the tree stage's estimate, against 100 ps of skew.
Sinks within a group spread around their median, so the figure is no skew
reading; the flat check on the routed top decides.

Results by stage
================

===================  ================================================================
Stage                Result
===================  ================================================================
Synthesis            105,120 cells
Placement            112,147 cells after detailed placement; 62 minutes, 42 of
                     them in routability-driven global placement
Clock tree           setup +0.38 ps, hold -5.72 ps by the stage's own estimate
                     after 3,700 hold buffers (14,400 in run T12C); 118,492 cells
Global route         no overflow after 10 extra iterations (M2 12.5%, M4 13.0%,
                     M6 11.3% of capacity), 2,626,883 um; 32 minutes
Repair at global     before: setup -32.2 ps, hold -21.8 ps; after: setup +1.1 ps,
route                hold +1.6 ps (6 buffers and 19 cells resized for setup,
                     1,124 hold buffers in three rounds); 42 minutes
===================  ================================================================

Not run
=======

The detailed route (about five hours on fourteen threads in run T17), the
two ECO rounds, the final stage and the top's sign-off have not run on
T20, so the top's open items in ``signoff/pending`` still describe run
T19. The ECO route's new hold on the trunk's wide-rule nets has run only on a
scratch block.

While the tree stage ran, a picture target made without the run's thread
counts saw changed fingerprints and ran synthesis, floorplan and placement
again on four threads; it was stopped in global placement. Synthesis and
floorplan were then run on eight threads, and their results were
byte-identical to the four-thread ones, so the saved placement stands for
its inputs. The picture targets now draw a saved database without making it.

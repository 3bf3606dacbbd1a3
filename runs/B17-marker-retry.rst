.. ----------------------------------------------------------------------------
.. B17-marker-retry.rst  Marker-loss cases run again after an alignment marker
.. ----------------------------------------------------------------------------

=====================================================
B17: marker-loss cases run again after a marker
=====================================================

The sign-off's coverage build (Verilator with line coverage) failed the
``crc`` run with seed 1, while the plain build passed it on the same RTL and
bench. Line coverage moves the bench's event times by tens of nanoseconds
(stream 2's ``LINK_ERROR`` line at 11965 ns against 11935 ns), and in the
eight-marker case on link 5 an alignment marker of the design's transmitter
then fell between the resynchronising start block and the start block after
it. The link model reported its own case as not constructed::

    INFO 32019.0 ns link 5: the frame after it, of 1 key rows, starts two stripes later
    ERROR 32027.0 ns link 5: alignment marker between the resynchronising start block and the next one
    BENCH FAIL

Markers come every 512 blocks on each lane (interface specification 5.2), so
every marker-loss case can meet one among its late blocks in some build. The
design was not at fault.

Fix
===

The link model no longer reports the marker. It sets ``lose_spoiled`` when a
marker falls among the late blocks, from the first kept block to the last
start block of the case, which covers the reported position and any other
place where a marker shifts the late blocks by a stripe. ``run_decode_markers``
runs its case in rounds, at most four, and stops at the first round that no
marker spoiled. It reads the flag once the next frame's keys have been
taken (see Results for what that misses). A clean round gets every check of the case as before. A
spoiled round is checked for what any timing of the late blocks must give:
``LINK_ERROR`` shows exactly the link, ``CRC_ERRORS`` counts the aborted
frames of the case or one more, the only keys missing are those of the
discarded frames or those plus the keys of the frame after them, and the link
stays up. The run fails when none of the four rounds is clean.

A repeated eight-marker round costs about 6.4 us, and ``crc`` ended at 45.9 us
of its 50 us watchdog. The three-missing case on link 0 (about 5.2 us) moved to
the end of the ``reset_all`` run, after the relock test, to leave room for one
repeated round in ``crc``. ``+test=decode_three`` runs it alone as before.

Results
=======

The bench was built with Verilator 5.046, with and without ``--coverage-line``,
and run with seed 1. The table gives the ``crc`` run. The coverage build's
line after the change is::

    INFO 32027.0 ns link 5: alignment marker between the resynchronising start block and the next one, case spoiled

=====================================  =========  ======  =================
Build                                  Bench      End     Eight-marker case
=====================================  =========  ======  =================
Sign-off coverage build, before        FAIL       46 us   marker reported
Plain build, after                     PASS       41 us   clean, round 0
Coverage build, after (first version)  PASS       41 us   spoiled, not rerun
=====================================  =========  ======  =================

The committed bench is the first version of the change. It reads
``lose_spoiled`` before the late blocks are all out, so in the coverage build
the spoiled round was taken as clean and not run again, and it passed every
check of a clean round. A spoil whose marker comes after the next frame's keys
have been taken is therefore missed, and such a round is judged by the clean
round's checks, which can fail the run. A second version that reads the flag
after the late blocks are out, and fails the run on a spoil found after the
accounting, was written but its builds had not finished at the end of the
session's working time, so it was not run and is not committed.

The plain build of the first version passed all twelve runs of the design's
bench list. With the three-missing case moved, ``reset_all`` ended at 30 us and
``crc`` at 41 us. These are the committed bench's results.
``+test=decode_bound`` and ``+test=decode_stall`` were not run on the RTL
before the resynchronisation mend.

.. ----------------------------------------------------------------------------
.. B18-bench-groups.rst  Sign-off bench groups on the RTL of U3
.. ----------------------------------------------------------------------------

===============================================
B18: sign-off bench groups on the RTL of U3
===============================================

B18 is ``make bench CORES=5`` (the continuous integration's bench step) on the
RTL of run U3 with the bench of runs B15 and B16, before run B17's change.

=========  ======  ===================================================================
Group      Result  Figures
=========  ======  ===================================================================
lock       pass    2 of 2
design     pass    14 of 14
bench      pass    56 of 56 items; the runs took 79 s in all
coverage   error   the coverage build's ``crc`` run failed on the bench's own
                   marker-loss construction (run B17), so no figure was judged
mutants    pass    27 of 30 caught (90%, 3 proved equivalent), 17 of 20 control
                   (85%, 1 proved equivalent)
=========  ======  ===================================================================

The command's own lines::

    PASS  bench        56 of 56 items passed, 554 s
    ERROR coverage     1 of 2 items passed, 573 s
            error run: run test=crc of shuf_tb does not pass: BENCH FAIL, after: INFO 5015.0 ns stream 0 LINK_ERROR 0x66
    PASS  mutants      2 of 2 items passed, 1894 s

The survivors are the final set's clear in bank 0, the second stage of a Gray
synchroniser in port 6, a constant bit of the deskew guard level in port 3's
alignment, a reset synchroniser's second stage never reset in port 5, the
local set's read flag after reset, and the start-block marker check's value
inverted in port 2. The last two control survivors were not examined. The
partition's own sign-off, whose draw mutates port 0 alone, did not reach its
mutants on this RTL (run P13).

.. ----------------------------------------------------------------------------
.. U1-deskew-stall.rst  Partition loopback failing at 6 words of skew
.. ----------------------------------------------------------------------------

=======================================
U1: deskew overflow from decoder stalls
=======================================

The partition looped onto itself passed with lane skews of 0, 3, 5 and 1 words
and failed once one lane was 6 words late, against the 8 words that the
specification promises. At full rate the receiver read a corrupted control
block, aborted frames and inserted end markers.

A trace at 7 words showed the four deskew FIFO levels rising together and lane
0 dropping a word at level 14. The frame decoder stalled for 3 core cycles on
every status block whose end count had changed, which is after every frame that
carries an end marker. Its margin over the line rate is about 24%, so under
marker-heavy traffic the backlog built up in all four FIFOs and the earliest
lane overflowed first. With only those stalls disabled the old loopback passed
at 12 words.

The decoder now writes a missing marker inside the next frame, or as a one-row
frame when no row follows closely, without a stall.

========  ======  ===============
Skew      Before  After
========  ======  ===============
5 words   pass    pass
6 words   fail    pass
8 words   fail    pass
12 words  fail    pass
13 words  fail    fail (expected)
========  ======  ===============

The test (``tests/unit/run_port_loop.sh``) also runs two partitions facing each
other, with offset lane clocks, valid gaps, resets in traffic and restart
rounds. A wrong CRC preset and the removal of one forwarding path each make it
fail.

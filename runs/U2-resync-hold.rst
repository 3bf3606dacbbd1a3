.. ----------------------------------------------------------------------------
.. U2-resync-hold.rst  Decoder holds bounded during a resynchronisation
.. ----------------------------------------------------------------------------

==============================================
U2: decoder holds bounded by a hold debt
==============================================

A link that lost two end-marker frames and then carried frames back to back
went down about 90 ns later at the largest skew. The start block after the
lost markers starts a resynchronisation (interface specification 5.9), and the
next start block waited in the decoder's pair stage while the credit block
drained the records, aborted the open frame and wrote the two markers at three
cycles each. The stripes were held for 9 to 11 core cycles. The lanes kept
writing about 0.81 words a core cycle, an early lane's deskew FIFO at 8 words
of skew filled, and the words that found it full were dropped, which moved the
block boundary, so the lanes lost lock and the link restarted.

The bench probe on the deskew FIFOs read the writer's own view of the level
(write pointer less the synchronised read pointer). Outside the pause, the
early lanes of the eight links peaked at 11 words of the 16, so an early lane
has room for about five words, or six core cycles of a hold. Run B9 had found
that a stall of seven cycles overflows it.

Fix
===

The decoder no longer waits for the records to drain. From the cycle after the
marker check, the credit block drops the rows that reach the queue in the next
three cycles (the discarded frames' rows that left the pair stage before the
decoder saw the resynchronisation), owes the end markers among them, and makes
the decoder's later commits and aborts count only. It writes the owed markers
one every two cycles from the first cycle, each as a frame of one row. The
waiting start block goes once the last marker's insert has started, three
cycles before its own marker check, so that check follows the commit.

A hold debt in the decoder bounds every hold. Each cycle in which a stripe
waits and no full step is taken adds 5, every other cycle takes 1 off, and a
start block waits only while the debt is at most 15. That is at most four
cycles from an empty debt, three markers when the start block arrives with the
resynchronisation. A start block that goes on before the markers are in is
ignored with its frame, as one of another session is, since its frame could
otherwise overtake a marker that only its own check would find. The receive
path gained 4 flops (7,335 swapped to scan against 7,331 in run P10).

Results
=======

The bench's unspaced marker-loss case (``+test=decode_stall``) was run on the
RTL before and after the fix, built with the probe, at 8 words of skew on one
lane of link 5 and seven bench seeds.

=====  ============================  ================================
Seed   Before: hold, words dropped   After: hold, words dropped
=====  ============================  ================================
1      11 cycles, 3, BENCH FAIL      2 cycles, 0, BENCH PASS
2      11 cycles, 4, BENCH FAIL      2 cycles, 0, BENCH PASS
3      11 cycles, 3, BENCH FAIL      2 cycles, 0, BENCH PASS
4      11 cycles, 3, BENCH FAIL      1 cycle, 0, BENCH PASS
5      9 cycles, 2, BENCH FAIL       none, 0, BENCH PASS
6      9 cycles, 1, BENCH FAIL       none, 0, BENCH PASS
7      11 cycles, 8, BENCH FAIL      2 cycles, 0, BENCH PASS
=====  ============================  ================================

On the fixed RTL the twelve sign-off runs, ``decode_stall`` and
``decode_markers`` each passed, run directly from the probe build with
``+verilator+seed+1`` (not through the sign-off command). No deskew FIFO
dropped a word in any of them, and no other hold lasted more than two cycles.

Bench tests
===========

The ``crc`` run now ends with two more marker-loss cases at 8 words of skew,
and fails unless link 5 has a lane at 0 and one at 8 words. The unspaced case
(``+test=decode_stall`` alone) loses two marker frames and sends the next
frames back to back. The bounded case (``+test=decode_bound`` alone) loses
seven of eight marker frames, so six markers are missing, and the link model
sends the next start block so that it reaches the decoder as the
resynchronisation begins. Each checks that exactly the keys of the discarded
and ignored frames are missing, CRC_ERRORS and LINK_ERROR show link 5 alone,
link 5 never restarts and every stream ends. On the RTL before the fix both
fail, and so does ``crc``::

    decode_stall: ERROR 5415.0 ns CRC_ERRORS 0x00500000, expected 0x00100000
    decode_stall: ERROR 5925.0 ns test decode_stall: link went down at a start block that resynchronises
    decode_bound: ERROR 6740.0 ns output check: key of a discarded frame on m_distinct
    decode_bound: ERROR 7995.0 ns test decode_bound: link went down at a start block that resynchronises

The old RTL held 10 and 22 cycles there. On the fixed RTL both pass, the wait
lasts 1 cycle in the unspaced case and 4 cycles in the bounded one, after
which the start block is ignored, with no word dropped and no FIFO above 13
words on bench seeds 1 to 13. The ``crc`` run takes 1.4 s longer.

The link model (run M4) was given a rule that lets the held start block go and
ignores it. Both configurations explored exactly the states that they explore
without it (6,544,990 and 19,754,040) and the rule's cover was not hit, so the
model never has a start block waiting for a resynchronisation. The rule was
not kept, since a cover that is not hit fails the model's run.

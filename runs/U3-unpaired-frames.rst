.. ----------------------------------------------------------------------------
.. U3-unpaired-frames.rst  Decoder steps that begin at any block
.. ----------------------------------------------------------------------------

================================================
U3: decoder steps that begin at any block
================================================

A peer that sends frames of one row back to back, each start block second in
its decoder step, took a link down within about 100 core cycles. Every stripe
then holds the previous frame's terminate block, the next start block and that
frame's two data blocks. The decoder took its steps at fixed pairs of lanes
(0 and 1, then 2 and 3) and took a terminate block followed by a start block
apart in two cycles, since a start block's marker check must not share a
record with a frame's commit. Each stripe therefore cost three core cycles
against the 2.48 ns in which the lanes deliver one, the deskew FIFOs filled and
dropped words, and the lanes lost lock. Frames of two rows failed the same
way. Interface specification 5.4 allows such a peer.

Fix
===

A step now begins at any block of the stripe (``position``). A step that is
taken apart takes its first block alone, and the next step begins at the block
after it. From position 3 the stripe's last block is kept in a carry register,
the stripe is taken, and the next step pairs the carried block with lane 0 of
the next stripe. The decoder thereby falls into the peer's pairs after one
block's slot, and the records it writes are those of a peer that sends in
pairs, so the record stages and the credit block are unchanged. The alignment
stage supplies the field agreement of the two new pairs (lanes 1 and 2, and the
last loaded stripe's lane 3 with lane 0).

The cases that still cost the decoder time are errors of 5.8 (a start block
that ends an open frame, a data block followed by a start or status block) and
the wait for a resynchronisation, which the hold debt bounds. Section 5.5 now
states what each costs and that an early lane's FIFO at the largest skew
absorbs six lost cycles in a row.

The partition's synthesis grew from 34,512 to 35,103 cells (run P13).

Results
=======

The bench's packed-frame case (run B15, ``+test=decode_pairs``) was run on the
RTL before and after the fix, at the bench's largest skew (one lane of link 0
at 0, one at 8 words) with the lane clocks' ``rx_valid`` wander. A scratch copy
of the bench with a probe on the deskew FIFOs, not committed, read the levels.

==============================  ================================  ===========================
Case                            Before                            After
==============================  ================================  ===========================
``decode_pairs``, seeds 1 to 5  BENCH FAIL, 3 or 4 restarts       BENCH PASS
``decode_pairs``, no skew       BENCH FAIL, 2 restarts            BENCH PASS
``repeats`` (ends with it)      BENCH FAIL, 3 restarts            BENCH PASS
Deskew FIFO, seed 1             lane 3 drops a word at 2732 ns    no drop, at most 8 of 16
==============================  ================================  ===========================

Before the fix, link 0 went down after 60 frames of one row::

    ERROR 2809.0 ns link 0: packed frames stopped by a status block that says state 0, epoch 1 after 0 (13 rows queued)
    ERROR 9595.0 ns 203 of 2100 keys missing after frames packed on link 0
    ERROR 10275.0 ns link 0 went down 3 times
    BENCH FAIL

After it, every seed sent 1,303 or 1,304 frames of one row over 3,270 ns and
398 or 399 frames of two rows, 1,661 to 1,663 of them right behind a terminate
block.

On the mended RTL the twelve sign-off runs pass with the bench of runs B15
and B16, run directly from a build with ``--assert`` and ``+verilator+seed+1``
(not through the sign-off command). The bench sends odd runs of status blocks,
so start blocks fall both first and second in their steps, but it cannot see
the decoder's steps, and no test measures the half cycle that 5.5 states for
each odd run.

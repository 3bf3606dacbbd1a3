.. ----------------------------------------------------------------------------
.. B15-unpaired-frames.rst  Frames of one row sent back to back on link 0
.. ----------------------------------------------------------------------------

==================================================
B15: frames of one row sent back to back on link 0
==================================================

The frame decoder reads a stripe as two steps of two blocks, lanes 0 and 1 and
then lanes 2 and 3. A peer need not send blocks in pairs, and the receiver
takes a frame that starts in either block of a step (interface specification
5.4). A frame of one row is four blocks. When a peer sends such frames back to
back with each start block second in its step, every stripe holds the previous
frame's terminate block, the next start block and that frame's two data
blocks. The decoder of commit 5cf64b2 takes a step of a terminate block and a
start block apart, so it spends three core cycles on each such stripe while the
lanes deliver one every 2.5 ns. The deskew FIFOs fill, words are dropped, the
lanes lose lock and the link goes down. The bench always sent a status block
between frames, so no run saw this. The RTL is unchanged by this run.

Bench test
==========

``run_decode_pairs`` runs alone as ``+test=decode_pairs`` and at the end of the
``repeats`` run. It sends one stream of 2,100 keys, all routed to link 0, and
its end marker. Link 0's loopback model takes the rows out of the design's own
frames and sends them again as frames of one row until 1,300 have gone, and
then as frames of two rows. Each start block is the second block of its step
and follows the terminate block of the frame before. Two status blocks go out
about every 150 ns, and more while no row is waiting, so the next start block
again falls second in its step. Each status block sent is the newest one that
the design sent ahead of the next row, with its sequence number and end count
set for that row. The rows wait in a queue in the model, which the link's
credit bounds. Status blocks wait with them, so a limit reaches the design only
after the rows sent before it. The lanes have the bench's usual skew, one lane
of the link at 0 and one at the largest skew of 8 words (256 bits), with the
``rx_valid`` wander of their clocks.

The test fails unless all of the following hold:

- at least 1,300 frames of one row span at least 3 us, at least 300 frames of
  two rows follow, and 95% of these frames start right behind a terminate
  block,
- no key of the stream is missing, and the scoreboard's rules hold,
- ``CRC_ERRORS`` and ``LINK_ERROR`` read 0,
- ``LINK_STATUS`` shows every link up and aligned,
- the epoch in the status blocks of every link is unchanged, and every status
  block of link 0 says up in the session's epoch while frames are packed.

The bench may not reach inside the design, which the sign-off's design check
enforces, so it cannot read a deskew FIFO's level. A full FIFO drops the word,
and the lane then loses lock and the link its alignment (interface
specification 5.5), so a dropped word shows as a restart in the link's own
status blocks and as aborted frames. A scratch copy of the bench with a probe
on link 0's deskew FIFOs, which was not committed, showed the drops directly.

The sign-off allows a bench at most twelve runs, and both design files already
list twelve. The test therefore runs after the ``repeats`` test, the shortest
run, and the lists of runs are unchanged.

Results
=======

The bench was built in Verilator with ``--timing --assert`` and the sign-off's
other flags, and run with ``+verilator+seed+1``, not through the sign-off
command. The mended RTL is the ``rtl/`` directory of commit 37af012, whose
decoder can begin a step at any block, copied into a scratch tree with this
bench.

================================  ===========================  ====================
Run                               RTL of 5cf64b2               RTL of 37af012
================================  ===========================  ====================
``decode_pairs``, seeds 1 to 5    fail, 3 or 4 restarts        pass
``decode_pairs +max_skew=0``      fail, 2 restarts             pass
``repeats``                       fail, 3 restarts             pass
the other eleven runs             pass                         pass
================================  ===========================  ====================

On the mended RTL every seed sent 1,303 or 1,304 frames of one row over
3,270 ns and 398 or 399 frames of two rows over about 1,570 ns, and 1,661 or
1,662 of them started right behind a terminate block. On the current RTL link
0 went down after 60 frames of one row, and twice more during the frames of
two rows. The first lines of ``decode_pairs`` at seed 1 are::

    ERROR 2809.0 ns link 0: packed frames stopped by a status block that says state 0, epoch 1 after 0 (13 rows queued)
    ERROR 7535.0 ns link 0: packed frames stopped by a status block that says state 0, epoch 2 after 1 (0 rows queued)
    ERROR 8890.0 ns link 0: packed frames stopped by a status block that says state 0, epoch 3 after 2 (39 rows queued)
    INFO 9557.0 ns stream 0: 2100 keys in, 1897 distinct, 456 spill, 203 missing
    ERROR 9595.0 ns 203 of 2100 keys missing after frames packed on link 0
    ERROR 9765.0 ns register 0x14 reads 0x0000000f, expected 0x00000000 (mask 0xffffffff)
    ERROR 10105.0 ns LINK_ERROR 0x00000001 after a stream without faults
    ERROR 10275.0 ns link 0 went down 3 times

The scratch probe on the same run saw lane 3, the early lane, drop its first
word 77 ns before that first restart::

    PROBE 2732.0 ns link 0 lane 3 deskew FIFO full, word dropped (1)
    PROBE 2746.0 ns link 0 lane 1 deskew FIFO full, word dropped (1)

On the mended RTL the same probe saw no word dropped, and the level of link
0's deskew FIFOs, as the read side sees it, never rose above 8 of 16 words.

Alone, ``decode_pairs`` ends at 8.6 us and took 1.4 to 1.9 s. The ``repeats``
run now ends at 13 us against 6 us, well inside its 50 us watchdog, and took
2.5 s against 1.3 s. The twelve runs took 54 s together before the change,
four at a time at a low load, and 79 s with it on the mended RTL at a load of
about 10, so that figure mostly reflects the load.

Not run
=======

The sign-off command, its mutants, coverage and gate simulations were not run.
Only link 0 packs frames. No odd run of status blocks is sent, so no start
block falls first in its step, and frames of three or more rows were not sent
on either RTL.

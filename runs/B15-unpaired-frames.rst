.. ----------------------------------------------------------------------------
.. B15-unpaired-frames.rst  Frames packed back to back on link 0
.. ----------------------------------------------------------------------------

=============================================
B15: frames packed back to back on link 0
=============================================

The frame decoder takes two blocks in each core cycle. A peer need not send
blocks in pairs, and the receiver takes a frame that starts in either block of
a step (interface specification 5.4). When a peer sends frames of one row back
to back with each start block second in a step of lanes 0 and 1 or lanes 2
and 3, every stripe holds the previous frame's terminate block, the next start
block and that frame's two data blocks. The decoder of commit 5cf64b2 reads a
stripe as two such steps and takes a step of a terminate block and a start
block apart, so it spends three core cycles on each such stripe while the
lanes deliver one every 2.5 ns. The deskew FIFOs fill, words are dropped, the
lanes lose lock and the link goes down. The bench always sent a status block
between frames, so no run saw this. The decoder of commit 37af012 begins a
step at any block, and a step taken apart moves the next step on by one block
(interface specification 5.5). The RTL is unchanged by this run.

Bench test
==========

``run_decode_pairs`` runs alone as ``+test=decode_pairs`` and at the end of the
``local`` run. It sends one stream of 3,000 keys, all routed to link 0, and
its end marker. Link 0's loopback model takes the rows out of the design's own
frames and sends them again in four stretches, each frame right behind the
terminate block of the one before:

- 1,300 frames of one row,
- 350 frames of two rows,
- 150 frames of three rows,
- frames of 16 rows for the rest of the stream, at least 25.

A frame may start in any lane. After 16 frames, or 240 blocks, a run of status
blocks goes out. Every fourth run moves the next start block to lane 0 or 2,
and the run after it moves the start block back to lane 1 or 3. These runs
are of one and three blocks in turn, and the others of two. Three quarters of
the frames therefore start in lane 1 or 3, which the decoder of 5cf64b2 must
take apart from the terminate block before. The odd runs also put the next
start block second in its decoder step, behind a status block of the same
step, while a start block that follows a terminate block is first. When too
few rows wait, status blocks go out until six frames' worth have gathered or
no row has come for 64 blocks, so that the frames of 16 rows also go back to
back. Each status block sent is the newest one that the design
sent ahead of the next row, with its sequence number and end count set for
that row. The rows wait in a queue in the model, which the link's credit
bounds. The lanes have the bench's usual skew, one lane of the link at 0 and
one at the largest skew of 8 words (256 bits), with the ``rx_valid`` wander of
their clocks.

The bench cannot see the decoder's steps. The model follows them by the rule
of interface specification 5.5, in which a data block followed by a start or
status block, a start block followed by a status block, and a terminate block
followed by a start block are taken apart. It counts each start block as
first or second in its step. The phase is taken from lanes 0 and 2 when
packing starts and is settled by the first start block that follows a
terminate block.

The test fails unless all of the following hold:

- each stretch reaches its count, and the frames of one row span at least 3 us,
- at least two thirds of each stretch's frames, and 90% of all of them, start
  right behind a terminate block,
- at least 500 start blocks fall first in their step and at least 40 second,
- no key of the stream is missing, and the scoreboard's rules hold,
- ``CRC_ERRORS`` and ``LINK_ERROR`` read 0,
- ``LINK_STATUS`` shows every link up and aligned,
- the epoch in the status blocks of every link is unchanged, and every status
  block of link 0 says up in the session's epoch while frames are packed.

A full deskew FIFO drops a word, and the lane then loses lock and the link its
alignment (interface specification 5.5). A dropped word therefore shows as a
restart in the link's own status blocks and as aborted frames. A scratch
probe on link 0's deskew FIFOs, with the bench before this change, showed the
drops directly on the RTL of 5cf64b2 and none on the current RTL.

The sign-off allows a bench at most twelve runs, and both design files already
list twelve. The test therefore runs after the ``local`` test, and the lists
of runs are unchanged.

Results
=======

The bench was built in Verilator 5.046 with ``--timing --assert`` and the
sign-off's other flags, with the C++ split into more files to shorten the
compile, and run with ``+verilator+seed+1``, not through the sign-off command.
The RTL of commit 5cf64b2 was copied into a scratch tree with this bench.

=================================  =========================  ====================
Run                                RTL of 5cf64b2             RTL of 37af012
=================================  =========================  ====================
``decode_pairs``, seeds 1 to 5     fail, 1 restart            pass
``decode_pairs +max_skew=0``       fail, 1 restart            pass
``repeats``                        fail, 1 restart            pass
the other eleven runs              not run                    pass
=================================  =========================  ====================

The counts of ``decode_pairs`` on the current RTL are listed below. Every seed
gave the same counts.

============  ======  =========  ===============================
Stretch       Frames  Time (ns)  Right behind a terminate block
============  ======  =========  ===============================
one row       1,304   3,345      1,222
two rows      351     1,401      327
three rows    150     1,021      137
16 rows       34      1,259      28
============  ======  =========  ===============================

Of the start blocks, 1,785 fell first in their step and 55 second behind a
status block. The scheduled status runs were 26 of one block, 53 of two and 25
of three, and 22 runs of four or more were sent while rows gathered.

On the RTL of 5cf64b2 link 0 went down after 55 frames of one row, and after
126 at no skew. The test then sends the rest of the stream as frames of 16
rows. The first lines of ``decode_pairs`` are::

    ERROR 2806.0 ns link 0: packed frames stopped by a status block that says state 0, epoch 1 after 0 (16 rows queued)
    INFO 13115.0 ns stream 0: 3000 keys in, 2956 distinct, 1176 spill, 44 missing
    ERROR 13178.0 ns test decode_pairs: too few frames of one row
    ERROR 13178.0 ns test decode_pairs: too few start blocks second in their decoder step
    ERROR 13178.0 ns 44 of 3000 keys missing after frames packed on link 0
    ERROR 13345.0 ns register 0x14 reads 0x0000000b, expected 0x00000000 (mask 0xffffffff)

Each new check was seen to fail once in a scratch copy of the bench that
changed only the model, on the current RTL. With a run of two status blocks
before every frame and starts only in lanes 1 and 3, no frame followed a
terminate block and no start block fell first in its step::

    ERROR 11563.0 ns test decode_pairs: fewer than two thirds of the 1-row frames start right behind a terminate block
    ERROR 11563.0 ns test decode_pairs: fewer than 90% of the packed frames start right behind a terminate block
    ERROR 11563.0 ns test decode_pairs: too few start blocks first in their decoder step

With runs of two only, starts only in lanes 1 and 3, no stretch of three rows
and 15 rows in place of 16, one start block fell second in its step::

    ERROR 10315.0 ns test decode_pairs: too few frames of three rows
    ERROR 10315.0 ns test decode_pairs: too few frames of 16 rows
    ERROR 10315.0 ns test decode_pairs: too few start blocks second in their decoder step

The test was first run after the ``repeats`` test, where the table's
``repeats`` row comes from. With the bench's link fault cases added after
``repeats``, it moved to the end of the ``local`` run. On that bench, built
with ``--assert``, the twelve runs pass on the RTL of 37af012, ``local`` ends at
22 us (13 us before), and on the RTL of 5cf64b2 ``local`` fails::

    ERROR 13916.0 ns link 0: packed frames stopped by a status block that says state 0, epoch 1 after 0 (16 rows queued)
    ERROR 23270.0 ns 73 of 3000 keys missing after frames packed on link 0
    BENCH FAIL

Alone, ``decode_pairs`` ends at 11 us and took 2.0 s. After ``repeats`` it
ended that run at 15 us. On the merged bench the twelve runs took 3.4 to 9.5 s
side by side, ``local`` 7.6 s.

Not run
=======

The sign-off command, its mutants, coverage and gate simulations were not run
for this record, and the other eleven runs were not run on the RTL of 5cf64b2. Only link 0
packs frames. The phase counts come from the model's reading of the
specification, not from the decoder, so they show what the stream offered
rather than what the decoder did. Only the frames of one row test the
decoder's full rate, because longer frames leave it time to spare. On the RTL
of 5cf64b2 the stretches of two and three rows were not sent, because the
link went down first.

.. ----------------------------------------------------------------------------
.. X2-mutants.rst  Mutant survivors and the filter run
.. ----------------------------------------------------------------------------

====================================
X1, X2 and B4: mutants and new tests
====================================

The first mutant check on the passing bench (X1) caught 20 of 30 mutants over
all modules and 11 of 20 in control logic, against 85% and 70%::

    fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved equivalent)
    fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)

The bench then gained back-to-back ring packets in the ``ring`` run, an error
injection that breaks the CRC-32 of a frame whose last row is an end marker, and
a run ``filter`` in four phases: the local-set filter over 512 keys in
neighbouring index pairs, a final-set write queue full at a stream's end, end
markers lost in a backlog, and aborted marker frames in two streams in a row.
The same draw of mutants (X2) gave 25 of 30 and 11 of 20.

==========  ===========  ===========
Run         All          Control
==========  ===========  ===========
X1          20 of 30     11 of 20
X2          25 of 30     11 of 20
==========  ===========  ===========

Six survivors are argued unobservable at the ports within the specification:
the lane lock counter while locked, the final-set queue clear of a slot that is
always drained by then, a read-pointer synchroniser bit and a guard threshold
that change the FIFO only beyond the specified skew, a reset synchroniser stage
that moves the reset by one lane-clock edge, and a reset value that is never
read. Seven survivors in the receive credit and decoder are probably observable
but were not reached. One of them needs a peer that is not the node itself,
which the loopback bench does not have.

The new phase with link 5 losing both of two end-marker frames failed on the
RTL (B4)::

    fail run/test=filter,lose_two=5: BENCH FAIL, after: ERROR 22510.0 ns output check:
    rule 4: distinct key that did not enter this stream

A key of the third stream left before the second stream's ``tlast``. The same
loss on link 4 passes with this seed, so the fault depends on timing.

A trace of link 5 found the cause. A status block inserted the first missing
marker, and the next start block found the second missing while that insert was
still being written, so it started a resynchronisation. The start block's own
frame held one row, and its terminate block reached the credit stage three
cycles later, before the records ahead of the paused decoder had drained. The
commit was not gated by the resynchronisation, so the row went to ``rxq`` ahead
of the missing marker. The same fault appears in true two-marker
resynchronisations whenever the following frame is short: on the old RTL,
``filter`` failed at seeds 2, 4, 10 and 13 and ``filter +lose_two=5`` at nine of
seeds 1 to 13.

While a resynchronisation runs, a commit from the decoder is now taken as an
abort, and the markers of that frame join the count still owed (review row
R21). All 12 runs pass (B5), and seeds 1 to 13 pass for both filter runs. Note
that at seed 1 link 4's two lost markers are inserted by status blocks, so it
never resynchronises, and no run reaches a resynchronisation that discards an
open frame of more than the start block's own rows.

X3: mutants after the forged-block and shifted-stream tests
-----------------------------------------------------------

The bench then gained forged status blocks (state aligned with a good check
byte, which an up end ignores), a check that no link goes down in the
marker-loss phases, a phase in which two links lose end-marker frames back to
back after a backlog, so that one resynchronises on two missing markers with an
open frame, and a peer that shifts its block stream by one block. The shifted
stream puts start blocks and the high halves of rows first in a decoder step,
which the own framer never does, and one shifted start block carries the
previous session's epoch. The draw on the commit of these tests passed::

    pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    pass control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

==========  ===========  ===========
Run         All          Control
==========  ===========  ===========
X2          25 of 30     11 of 20
X3          26 of 30     15 of 20
==========  ===========  ===========

Of the nine survivors, six are those argued unobservable above (lane lock
counter, final-set queue clear, read-pointer synchroniser bit, guard
threshold, reset synchroniser stage and the local-set reset value). Three in
the receive credit logic were not reached: the credit event while frozen or after a
loss, the later-rows term of a status insert that races the decoder, and one
index of the marker count after the last check. No run fails on the RTL.

.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings against the plan and their cover
.. ----------------------------------------------------------------------------

=============================
Llanrwst-SHUF design review
=============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Every finding below was shown with a failing case, and the plan was
changed before the RTL was written. The table gives each case, its severity,
the fix and the test or run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two new keys of one final-set set in consecutive grants both read the
       set before either insert lands, both take way 0, one old key is spilled
       twice and the first new key is lost without a spill.
     - high
     - Hit test and way choice use the SRAM words overlaid with every pending
       write to that set, in the pipeline and in the queue.
     - Final-set model; bench ``repeats``
   * - R2
     - Seven new keys in a row to one bank fill a 4-entry write queue while
       reads block every write, and inserts are lost.
     - high
     - Write queue of 6 per bank. A push that finds it full emits the key on
       both outputs as inserted and evicted at once, so the merge never stalls.
     - Final-set model; bench ``repeats``; bench ``workload``
   * - R3
     - A grant to a receive buffer 600 um from the merge needs register stages
       on the read and the return, so the decision comes at G7 or later.
     - high
     - Receive buffers beside the merge and final set. Only the partitions'
       write streams cross the strip, through register stages covered by
       credits.
     - RTL assertion of the 6-cycle decision; routed timing of G1 and G2
   * - R4
     - Under round robin the local merge queue gets one grant in nine against
       one arrival in nine, drifts full and stops admission.
     - medium
     - The local input has priority, and the receive buffers absorb the
       fluctuation under credit control.
     - Bench ``workload`` and ``local``
   * - R5
     - After reset the set SRAMs hold random words, so a first lookup reads X
       and random valid words are later spilled. A key of one stream is dropped
       in the next.
     - high
     - A 256-cycle sweep writes every word invalid after core reset and after
       each stream end, with the input and grants held off. End markers cross
       every link and a nine-way barrier drives ``tlast``.
     - Four-state reset simulation; bench ``streams`` and ``reset_each``
   * - R6
     - A core reset alone clears the write side of a transmit FIFO while the
       read side keeps its pointer, so old rows are sent again.
     - high
     - Every FIFO between clocks is reset from the union of both sides' resets,
       the reader stays in reset until the writer has left, a core reset takes
       every link down, and each reset has a minimum length in cycles of the
       slowest clock that it clears.
     - Bench ``reset_each`` and ``reset_all``
   * - R7
     - A receive reset with a full receive buffer restarts credits at 256 and
       the peer overwrites committed rows. A transmit reset drops queued rows
       unseen.
     - high
     - Credits resume at the buffer's true free space, committed rows stay, only
       the open frame is discarded, and a link that goes down with rows in
       flight sets the sticky error.
     - Link model; bench ``reset_full`` and ``reset_each``
   * - R8
     - A discarded frame returns 16 credits at once, the Gray count jumps
       several codes and a sample between flips reads too many credits.
     - high
     - The advertised limit moves one Gray step per core cycle toward its
       target.
     - Gray-step assertion in every Gray synchroniser; bench ``crc``
   * - R9
     - A ring reset alone clears the ring side of the register handshake, so
       the core sees a stale request and writes a register during traffic.
     - medium
     - The ring reset also clears the core side of the handshake through a
       synchroniser.
     - Bench ``ring``
   * - R10
     - The core clock from the south pin to the farthest partition is about
       610 um, so 350 ps to the pin and 200 ps inside leave nothing of 600 ps.
     - high
     - Trunk on M6 and M7 with large low-Vt buffers, budget 300 ps to a
       partition pin and 220 ps inside.
     - Clock tree runs at both levels; insertion and skew script
   * - R11
     - Each SRAM input needs about 50 ps of hold at every corner, so 2 to 5
       buffers on about 140 inputs, which no cycle budget held.
     - medium
     - Hold buffers are in each cycle budget, the SRAM channels hold them, and
       the top's cell count is checked after the first clock tree.
     - Placed run with clock tree, hold at FF and setup at SS on SRAM inputs
   * - R12
     - Eight partitions of 130 um and seven channels need 1,124 um in a
       1,100 um top, and growth after scan and routing puts them above 58%.
     - medium
     - Partition sized for 58% on the final layout (about 8,000 um2), top
       about 1,300 x 217 um, both set again from the first routed partition.
     - Floorplan check script on the placed and routed partition
   * - R13
     - With 16 words and 8 words of skew, one word of wander from ``rx_valid``
       gaps on different lanes makes 9 words, and the early lane overflows.
     - medium
     - The 8-word margin covers synchronisation, detection latency and one
       word of wander (plan, deskew margin).
     - Bench ``workload`` with 8 words of skew, gaps and offset lane clocks
   * - R14
     - One node ends its stream and starts the next while a peer is still
       sending the first. The next stream's rows sit behind the end marker in
       the receive buffer and are merged into the first stream's result.
     - high
     - The merge grants nothing beyond a source's end marker until all nine
       markers are granted, every row is decided and the final set is swept.
       The local set is swept on its own after the input's ``tlast``.
     - Bench ``streams`` with one link held late
   * - R15
     - Credit returns travel in blocks without a check. One bit error raises
       the cumulative count, the sender overruns a full receive buffer and good
       frames overwrite committed rows without any error.
     - high
     - Every status block carries a CRC-8 check and is ignored when it fails.
       The next good status block restores the count.
     - Link model; bench ``crc``
   * - R16
     - A frame that carries an end marker is lost. Eight of nine markers
       arrive, the stream never ends, and the next stream's marker is taken
       for the lost one.
     - high
     - Status blocks carry a cumulative end-marker count. The receiver inserts
       each missing marker and sets the sticky error.
     - Link model; bench ``crc``
   * - R17
     - A stream with no key cannot be ended, and an output cannot give
       ``tlast`` without a key, since every bit of a beat is key or flags.
     - medium
     - Row bit 127 means no key, on all three streams, in the buffers and on
       the links. Outputs end a stream with a ``nokey`` beat.
     - Bench ``streams``
   * - R18
     - A core reset alone clears the core side of the toggle handshake, so the
       last register access is repeated after reset, or a cut-off access is
       reported as done.
     - medium
     - Both sides of the handshake are reset from the union of the core and
       ring resets, the ring keeps forwarding, and a cut-off access returns an
       error status.
     - Bench ``ring``
   * - R19
     - A status block of an earlier restart round arrives after both ends have
       restarted. One end takes it as the new session and the two ends run
       different sessions, so the sender uses a stale limit and overflows the
       receive buffer. No fault is needed beyond a transmit reset during a
       restart.
     - high
     - Status and start blocks carry the sender's epoch and an echo of the
       peer's. An end goes up only on a block that echoes its own epoch and
       takes limits only from blocks of its session.
     - Link model; partition loopback test (restart rounds)
   * - R20
     - The top's plan of 20,000 cells counts no 128-bit storage outside the
       SRAMs. Skid buffers, egress decisions, write queues and the local merge
       queue hold 27,213 flops, and the first synthesis gives 99,209 cells
       against the 60,000 that the specification's size allows.
     - high
     - None yet. Shorter transmit skids, one row for each egress decision and
       a shifted local merge queue are the candidates.
     - Top synthesis (run T1); open in the pending list
   * - R21
     - A link loses two end-marker frames in a row during a backlog. A status
       block inserts the first marker, and the next start block finds the
       second missing while that insert is still being written, so it
       resynchronises. Its one-row frame reaches its terminate before the
       records ahead of the paused decoder have drained and is committed ahead
       of the missing marker, so a key of the next stream leaves on
       ``m_distinct`` before the earlier stream's ``tlast``.
     - high
     - While a resynchronisation runs, a commit from the decoder is taken as an
       abort, and the markers of that frame join the count still owed. The
       interface specification states when a start block with one missing
       marker resynchronises (section 5.9).
     - Bench runs ``filter`` and ``filter +lose_two=5``, the partition loopback
       with two ends, and an assertion that no commit is dropped in the cycle
       that loads a resynchronisation (run B5)

2 State of the cover
====================

On the current commit every bench run named above passes, with the sustained
rate at 1000 rows per 1,000 cycles in and through the final set (run B5), and
the mutant check passes (run X3). Both Murphi models pass (runs M1 and M3), and
the four-state reset simulation passes. After two rounds of RTL fixes the G1
and G2 legs of R3 are no longer among the worst placed paths (run T3). The
routed timing of R3, the clock trees of R10 through the hierarchy, the hold and
setup of R11 on SRAM inputs and the routed utilisation of R12 have not been
run. The partition's own trees of R10 were built in run P4, where core_clk
took 239 ps against its 220 ps share.

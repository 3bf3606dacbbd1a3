.. ----------------------------------------------------------------------------
.. plan.rst  Design plan: sizes, budgets, floorplan and clocking
.. ----------------------------------------------------------------------------

==========================
Llanrwst-SHUF design plan
==========================

1 Design
========

Llanrwst-SHUF removes repeated keys from a distributed query before they reach
the host. Each of the nine nodes of a pod filters its own rows in a local set,
sends every survivor to the node that owns the key's range, and decides in its
final set whether the key has been seen. The block runs at 1.0 GHz in ASAP7 and
holds about 228,000 placed cells and 28 SRAMs. The ports, formats, registers
and resets are specified in the interface specification (Llanrwst-SHUF
interface specification). This document derives the sizes and budgets behind
them and gives the floorplan and clocking.

The design has two levels. Eight instances of the port partition ``shuf_port``
stand in a row along the north edge, one for each peer link. The top ``shuf``
holds the row pipelines, the merge, the register ring node and all SRAMs.

2 Row path
==========

2.1 Ingress and router
----------------------

The row path from the input to a transmit buffer has a fixed latency and never
stalls. The input accepts a row only while every destination can take all rows
that may be in flight behind it. The cycles are listed below. Cycle 0 is the
cycle in which the named register is loaded.

======  ===========================================================
Cycle   Work
======  ===========================================================
0       row input register
1       hash, local-set bank and index, SRAM address register
2       local-set SRAM read
3       compare with the SRAM word, the write queue and older rows,
        range compare
4       destination decoded, row on the router bus
5       drop decided, row loaded on the router bus, local merge queue push
6 to 7  router bus register stages, east and west
8       transmit buffer write
======  ===========================================================

Each transmit buffer reports room while it holds fewer than 244 rows, through
two register stages, so the 12 rows left cover the rows in flight, the lag of
the report and the end marker that follows a ``tlast`` beat. The local merge
queue of 16 rows admits while at least 9 are free, and the merge returns a slot
3 cycles after its grant, when the row reaches the merge register.

2.2 Merge and final set
-----------------------

The merge grants one row a cycle. The final set decides it six cycles later,
whatever the bank of the previous rows.

=====  ============================================================
Cycle  Work
=====  ============================================================
G0     grant register
G1     receive buffer read (buffers stand beside the merge)
G2     read data registered at the merge
G3     final-set hash, bank select, SRAM address register
G4     both ways of the bank read
G5     compare with the SRAM words, the write queue and older rows,
       victim choice
G6     hit or miss registered, outputs and write-queue push
=====  ============================================================

The grant loop closes in one cycle from registered flags only. Each receive
buffer takes the grant into a register beside it and adds it to its read
pointer in the next cycle. The merge's row counts take each grant one cycle
late from the G0 register, and a flag beside the arbiter holds off a source
granted with its last row for one cycle, so the count logic lies outside the
loop. A commit is counted by the arbiter two cycles after it reaches the
buffer. An end marker at G2 drops its source's rows at G0 and G1 at once, and a
row granted in the marker's own cycle one cycle later, which is also when the
buffer returns its read pointer to the row after the marker.

At G5 every final-set bank compares its SRAM words and write queue with its own
copy of the row, and only the results of the row's bank are gated onto the
final set's OR. The egress holds two decisions in output slots, so the ready
inputs reach only the slot flags and the offer pointer.

The four banks stand beside their SRAMs, up to 250 um apart, so no G6 decision
waits for a round trip from a bank to the centre and back. The merge registers
one read flag for each bank with the row at G2, from which each bank decides
its own drain. Each bank knows its own room: the row's bank is offered the
miss and writes it only with room, while the centre forms the full-queue
outcome for the decision flags alone. The victim word is chosen without the
room as well; a row spilled in its own decision is taken from the decision's
row by the egress. Each source's request flag is a complement of its end
flag kept in flops of its own, so that the flag stays beside the arbiter. The
merge and the final set assert that each copy equals the signal it stands
for in every cycle. The egress takes the end marker one cycle after the
merge's end_push, from a flop beside its queue: no decision can arrive in that
cycle, since end_push waits for an empty pipeline and final set, and the
queue's room can only have grown. The transmit buffers each take their own
copy of the delivered core reset, like the partitions.

2.3 Cycle budget at the slow corner
-----------------------------------

Every cycle has 1,000 ps. The budget of a register-to-register path is 1,000 ps
less the setup uncertainty (30 ps), less 5% derate on cells and wires (about
45 ps on a full path), less the flop's setup and clock-to-output. The SRAM
cycles are the tightest, and their budget is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Item (ps)
     - After a read
     - Ahead of an SRAM input
     - Source
   * - Period
     - 1,000
     - 1,000
     -
   * - Setup uncertainty
     - -30
     - -30
     - the specification's
   * - Derate on the path (5%)
     - -35
     - -35
     -
   * - SRAM clock-to-output, 218 ps + 10%
     - -240
     -
     - typical-only model, estimate
   * - Flop clock-to-output
     -
     - -45
     - ASAP7 DFFHQN at SS
   * - Flop setup
     - -25
     -
     - ASAP7 DFFHQN at SS
   * - SRAM input setup, 50 ps + 10%
     -
     - -55
     - typical-only model, estimate
   * - Hold buffers, 2 to 5
     -
     - -60 to -150
     -
   * - Left for logic and wires
     - 670
     - 685 to 775
     -

The read data is therefore registered before any wide compare, and every SRAM
input is driven straight from a register, with room for its hold buffers.

3 Link
======

3.1 Rate
--------

A lane carries 26.5625 Gb/s. After 64b/66b coding the four lanes carry
103.03 Gb/s. One block in 512 on each lane is an alignment marker. A frame of
16 rows takes 34 blocks. Blocks leave in pairs, so back-to-back frames carry two
status blocks between them, and 32 data blocks travel in 36. The wire of a link
therefore carries

    103.03 Gb/s x 511/512 x 32/36 / 128 bit = 0.714 rows per ns

against a sustained need of 1/9 row per core cycle (0.111) for each link when
the ranges are even. When every row goes to one link, the router writes that
link's transmit buffer in every cycle in which the input accepts a row, and
the partition's read gets only the cycles without a write (interface
specification, section 4.5). Each row then takes one write cycle and one read
cycle of the single-port buffer, so that link carries at most 0.5 rows per ns.
The peak write rate into a receive buffer, with back to back frames, is 0.80
rows per core cycle.

3.2 Credits and buffers
-----------------------

The credit loop runs from a release in the receive buffer to the sender's core
side. Its length at the slow corner is estimated below.

=============================================  ==================================
Step                                           ns
=============================================  ==================================
Release through the register stages            4
Limit moves one Gray step, synchroniser        4
Wait for the next status block (35 blocks) 22
Gearbox, scrambler, striping, PHY, cable       30 (assumed for the PHY and cable)
Deskew FIFO, gearbox, decoder                  20
Peer's transmit core side                      3
Total                                          83
=============================================  ==================================

At 0.714 rows per ns a full-rate link needs about 60 rows of credit to cover
the loop, so the 256-row receive buffer sustains full rate with a large margin
for the fluctuation of the merge, and one link can run at full rate while the
merge serves the others.

A transmit buffer of 256 rows covers the same fluctuation on the sending side.

3.3 Deskew margin
-----------------

The deskew FIFO of each lane holds ``DESKEW_DEPTH`` words (16). The skew that it
absorbs between the earliest and latest lane of a link is the depth less a
fixed margin of 8 words, so 8 words (9.6 ns) at a depth of 16. The margin
covers the items below, in words of the lane clock.

=========================================  ======
Item                                       Words
=========================================  ======
Write pointer synchronisation to the core  3
Read pointer returned to the full test     3
Marker detection and all-lane decision     1
rx_valid wander between lanes              1
Total                                      8
=========================================  ======

The write pointer takes a write register, two core-clock stages and up to one
cycle of phase (about 2.5 words), and the read pointer takes the same in lane
clocks on its way back. Every lane's marker path has the same length, so only
the phase of the block boundary within a word differs between lanes. A lane
that waits at a marker gives it up when the synchronised level of its FIFO
reaches ``DESKEW_DEPTH`` less 9 words. Up to 9 more words can arrive before the
writer sees the first word read after that (11.8 ns: 4 core cycles of write
pointer synchronisation and level register, 3 core cycles to the first read
and 4 lane cycles of read pointer synchronisation), so the FIFO cannot
overflow.

The depth is a power of two because the pointers are Gray-coded. Within the
accepted range of 12 to 24 words that leaves 16.

4 Size
======

The cell counts are the estimates of the plan until the first synthesis and
are corrected from it, never met by padding or cutting.

=========  ============  ===============================================
Level      Cells (plan)  Main contents
=========  ============  ===============================================
shuf_port  26,000        four deskew FIFOs and gearboxes, two CRC-32
                         engines, transmit FIFO and framer
shuf own   20,000        hash, set pipelines and write queues, router,
                         merge, buffer control, ring node
SRAM hold  up to 10,000  2 to 5 buffers on each of about 140 SRAM inputs
Total      228,000       eight partitions and the top
=========  ============  ===============================================

The first syntheses gave 34,201 cells for the partition (run P3) and 99,209
for the top's own logic (run T1). The partition's estimate is corrected to
34,000. The top's count comes from 27,213 flops, most of them 128-bit rows in
the transmit skid buffers, the egress, the write queues and the local merge
queue, which the estimate did not count. It lies above the 60,000 cells that
the specification's size allows after synthesis and stays open.

5 Floorplan
===========

5.1 Outline
-----------

A partition of 26,000 cells takes about 3,900 um2 after synthesis. Scan, clock
trees and repair add 8 to 24%, and the utilisation of 58% is measured on the
final partition, so its core is about 8,000 um2. The first outline was
150 x 54 um. The first synthesis needs about 9,600 um2 of core, so the
partition is now 187.38 x 54 um (run P3). Eight partitions and seven channels
of at most 12 um then need 8 x 187.38 + 7 x 12 = 1,583 um. The top is
therefore 1,600.56 x 266.76 um (6:1, 988 rows). The partitions step by
196.416 um, a whole number of the 2.976 um strap pitch, which leaves channels
of 9.036 um (run T4). The clock tree and hold repair of run P4 took the
partition to 61.2%, so its outline grows to about 195 um at RTL freeze, and
the channels then shrink to suit.

The table gives the bands of the top from north to south (run T4).

======================================  =========
Band                                    Height
======================================  =========
Port buffer strip                       4.05 um
Partitions                              54 um
North band (clock trunk, router bus)    43.71 um
SRAM band (84 um macros)                84 um
South band (ingress, merge, final set)  78.84 um
Core margins                            2.16 um
Total                                   266.76 um
======================================  =========

5.2 Top
-------

The SRAMs stand upright in one row, in pairs facing each other pins to pins
(one mirrored) around a channel of about 20 um that holds their address and
data registers and the hold buffers. From west to east the row holds
TX0 to TX3, RX0 to RX3, LS0 and LS1, FS0 to FS7, LS2 and LS3, RX4 to RX7, and
TX4 to TX7. The final set, the local set and the receive buffers sit at the
centre beside the merge, where the ingress and egress pins are. The transmit
buffers stand toward the ends, below their partitions.

The router bus to the transmit buffers and the partitions' write streams to the
receive buffers are the only long paths. They run east and west on M6 and M7
with a register stage about every 250 um, since a repeated wire in ASAP7 costs
about 1 ps/um at the slow corner.

5.3 Partition
-------------

The north pins of a partition are placed lane by lane under the matching top
pins. Each lane's receive logic and deskew FIFO sit under that lane's pins, the
transmit lane logic beside them, and the core-clock logic along the south edge
facing the top.

5.4 Layers and supply
---------------------

Partitions route and supply on M1 to M5, with supply pins on M5. The top routes
on M2 to M7, and its M6 and M7 straps cross the partitions and join their M5
straps. The static drop limit of 2% of 0.63 V is shared: 0.5% (3.2 mV) inside a
partition and 1.5% (9.5 mV) at the top, with each SRAM drawing 4 mW.

6 Clocks
========

6.1 Core clock
--------------

``core_clk`` enters on the south edge. At the top it is built as a
one-dimensional H-tree along the north band that reaches the eight partition
pins with equal wire length, on M6 and M7 with large low-Vt buffers. The
insertion budget is 300 ps to a partition pin and 220 ps inside a partition,
which leaves 80 ps of the 600 ps limit. The top's registers and the 28 SRAM
clock pins are balanced to the partitions' registers, so that the skew across
the hierarchy stays within 100 ps.

6.2 Lane and transmit clocks
----------------------------

Each ``rx_clk`` and ``tx_clk`` tree is built inside its partition from its pin
on the north edge, within 350 ps of insertion and 80 ps of skew. A lane clock
drives only that lane's input register and the write side of its deskew FIFO.

6.3 Crossings
-------------

Every Gray-coded or synchronised bus is held to 800 ps from the launch flop to
the first synchroniser flop, and to 200 ps of spread across its bits, clock
arrival included. The constraints bound each crossing with a maximum delay that
ignores clock latency and remove its hold check. The crossings are listed
below.

=============================  ===========================================  ============
Crossing                       Content                                      Scheme
=============================  ===========================================  ============
``rx_clk{L}`` to ``core_clk``  deskew write pointer (Gray) and FIFO words   qualified
``core_clk`` to ``rx_clk{L}``  deskew read pointer (Gray)                   synchroniser
``core_clk`` and ``tx_clk``    transmit FIFO pointers (Gray) and rows       qualified
``core_clk`` to ``tx_clk``     credit limit (Gray)                          synchroniser
``core_clk`` and ``tx_clk``    status word (state, epoch, echo) behind a    qualified
                               request and acknowledge toggle
``tx_clk`` to ``core_clk``     flush report, a level                        synchroniser
``core_clk`` to ``tx_clk``     accepted end-marker count during reset       qualified
``ring_clk`` and ``core_clk``  register request and acknowledge, held data  qualified
reset inputs                   reset synchronisers                          reset
=============================  ===========================================  ============

7 Modes
=======

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at 10 ns,
``scan_en`` and ``scan_mode`` are 1, and the chains never mix clock domains.
Each partition has six chains (``core_clk``, ``tx_clk`` and the four lane
clocks) and the top has three (two on ``core_clk``, one on ``ring_clk``).
Reset synchronisers and every flop that drives an asynchronous reset (the
partition's ``writer_rst_n`` and the top's core reset delivery stages) stay off
the chains, so that no reset moves in ``shift`` while the tester holds the
reset pins inactive.

8 Protocol models
=================

Two Murphi models are checked with rumur before the RTL of the final set and of
the link is written. ``make model`` generates each verifier with
``--threads 2``, compiles it with ``-O2 -mcx16`` and runs it with a limit of
five minutes. A model that finds an error, fails to build or runs out of time
fails the target. Each known-bad variant of the final-set model must give an
error trace, so that the checks are seen to fail.

8.1 Final-set pipeline
----------------------

The model ``formal/fset.m`` follows the final set cycle by cycle from G4 to G6.
G0 to G3 only carry the row, so a row (or a bubble) enters at the G3 register in
every cycle. At G4 both ways of the bank are read. At G5 the row is compared
with the words read, overlaid with the entries of the bank's write queue and
with the decision at G6, and the victim way is chosen. At G6 the decision is
emitted and the insert is pushed. The queue writes one entry in each cycle in
which no row is at G4 of that bank. A choice between two valid ways is free in
the model, which covers every LFSR sequence.

The model checks in every state that no key is held in two ways of a set, that
a key is emitted again only after it was spilled, that every spilled key was
emitted and not yet spilled, that the keys emitted and not spilled are exactly
the keys held (so nothing is overwritten without a spill), that no queue
overflows and that no write falls in a cycle that reads the bank. The cycle
step is always enabled, so the pipeline never stalls.

The runs are listed below.

=================================================  ==========  ======  ========
Configuration                                      States      Time    Result
=================================================  ==========  ======  ========
2 banks of 1 set, 4 keys, queue of 2               21,720      1.4 s   pass
1 bank of 2 sets, 4 keys, queue of 2               23,310      1.5 s   pass
2 banks of 2 sets, 5 keys, queue of 2              102,060     11 s    pass
2 banks of 1 set, 4 keys, queue of 2, exact full   21,360      1.6 s   pass
No bypass from G6                                  125         0 s     error
Oldest queue entry wins                            3,150       0.1 s   error
Full test ignores the push at G6                   505         0 s     error
Compare drops the entry written in its cycle       200         0 s     error
=================================================  ==========  ======  ========

The model decided the following rules for the RTL. The row at G6 is the only
older row that is bypassed, and it is applied last. Queue entries of the same
set are applied oldest first, so the youngest write to a way wins, and entries
are never merged. The compare uses the queue as it stood at the start of the G5
cycle, including the entry that is written to the SRAM in that cycle, because
the row read the SRAM one cycle earlier. The queue is full for a row at G5 when
its count plus the push at G6, less an entry written to the SRAM in that cycle,
reaches the depth. Both this exact rule and a simpler one that ignores the
write are proven, and the RTL uses the exact rule, because every full-queue
decision costs an output cycle (its spill beat follows its distinct beat) and
with the simpler rule the sustained run made 19 full-queue decisions and lost
25 of 20,000 cycles. A full-queue row is emitted and spilled in one decision
and pushes nothing. The victim is the lowest
invalid way of the combined view, otherwise the LFSR way.

The model leaves out the receive buffers, the merge arbitration (any pattern of
grants and bubbles is allowed), the end-of-stream sweep, flags and the SRAM
timing. The queue depth is 2 instead of 6 and the alphabet 4 or 5 keys, which is
the smallest size at which a third key meets two ways and a full queue.

8.2 Link protocol
-----------------

The model ``formal/link.m`` covers one direction of rows, from end A to end B,
with status blocks in both directions and the state machine of section 5.6 at
both ends. Blocks travel in order, 2 deep in each direction. A offers 2 or 3
rows, each a data row or an end marker. The receive buffer holds 2 rows, the
transmit FIFO 2 rows and a frame 1 or 2 rows. Sequence numbers and limits are
taken modulo 8. Until faults stop, at most 2 faults occur. A fault is a receive
or transmit reset of either end (asserted, and released at any later time), a
loss of lane alignment at either end, a corrupted block, or a terminate block
read as a data block, so that its frame stays open. The limit reaches B's
transmit domain later than B's state does.

An epoch is held in the model as the number of restarts of its owner since the
copy was taken, saturating at 3. A copy in a block on the link is never more
than 2 restarts old, because an end sends a status block with state down in
each epoch before it can restart again and a channel holds 2 blocks. The model
asserts this. Equality of two copies is therefore exact, and the protocol is
checked as if the epoch never wrapped.

The receiver follows sections 5.7 to 5.9 at the level of blocks. An aborted
frame with rows, or a sequence number ahead of ``accounted``, freezes the limit
until a marker check finds no marker missing. A start block writes one missing
marker as the first row of its own frame, which is lost again if that frame
aborts. It starts a resynchronisation when it finds more than one marker
missing, when it ends a frame whose terminate block was lost, or when a marker
inserted by the block before it is still being written. The decoder then takes
blocks for an unbounded time before it pauses. A frame that completes or is
still open in that time is discarded, and its markers join the count owed.
After the pause, rows and terminate blocks are ignored and the next start block
waits. Status blocks still change the link state and add lost rows. Each owed
marker is written as a frame of one row when a row is free. The RTL bounds the
wait (interface specification 5.5) and ignores a start block that goes on
before the markers are in. The model does not reach that case: a rule that
lets the held start block go left both state counts unchanged and its cover
unhit (run M4), so no reachable state has a start block waiting for a
resynchronisation, and the bench alone covers the wait and its bound. A status block
leaves a missing marker to a later check when another block follows it closely,
a marker is still being written, or the buffer is full. When B goes down from
up, its transmit domain holds its copy of the limit at 0 at once. The core's
limit jumps to 0 before the end can align again, because 8 cycles are shorter
than the 64 cycles of down.

The model checks that the receive buffer never overflows, that the advertised
limit never runs ahead of ``accounted`` plus the free rows, and that the limit
held by A never falls below the rows it has accepted. It checks that committed
rows are in order and committed once, that a lost row has set the error flag of
one of the two ends before a later row is committed, that an inserted marker
replaces a lost one and precedes every later row, and that no more markers are
written than accepted. It also checks that, from every state once faults stop,
both ends can come up and drain with every marker delivered or inserted and
full credit returned. Covers show that a resynchronisation owing two markers, a
frame discarded by one, a start block that ends an open frame, a start block
that writes a marker, and the delayed jump are reached. A cover that is not hit
fails the run.

The protocol as first written failed in six ways, each with an error trace.
An end marker lost with its frame was inserted after the next frame's rows when
the status block between them was lost. Markers flushed by a restart were
inserted in the next session into rows already given as credit. An aborted
frame returned its credit before the marker that replaces it. The limit that
restarts when the link comes up reached the transmit domain after the state,
so the first status block with state up carried the old limit. A status block
with state aligned, sent before the peer came up, took a new session down
again, and the two ends then used different sessions. With only state down
ending a session, status blocks of two restart rounds in flight still split
the sessions. The rows of a frame lost on the wire at a restart were also lost
without an error.

The protocol checked now has these changes. The start block carries the end
count and gets the marker check. Markers are inserted while the link is not
up, from every status block, and the link goes up only when none is missing.
The limit freezes after an abort or lost rows until no marker is missing. A
start block that cannot write every missing marker starts a resynchronisation,
and a frame completed during it is discarded. The limit restarts at zero when
the link goes down and moves only while it is up. The transmit copy is held at
zero while the end is not up, and the core's jump comes before the end aligns
again. Each end counts its restarts as an epoch, and every status block carries
the sender's epoch and echoes the peer's. An end goes up only on a block that
echoes its current epoch, and an end that is up goes down on state down or on
another peer epoch. Going down from up sets the error flag, and a status block
inside a frame aborts the frame.

The runs below used rumur 2025.02.02 with 2 threads (run M3). Each variant
changes one rule and gives an error trace.

=======================================  ====  ======  ==========  ======  ==========================
Configuration                            Rows  Faults  States      Time    Result
=======================================  ====  ======  ==========  ======  ==========================
Final, with liveness                     2     2       6,544,990   237 s   pass
Final, safety only                       3     2       19,754,040  137 s   pass
No epochs (handshake fix instead)        3     3       3,137,749   20 s    limit below rows accepted
No marker check at start blocks          3     2       549,214     3 s     marker after later rows
No marker insertion while down           3     2       442,868     2 s     limit over-issued
Limit not restarted at going down        3     2       707,755     4 s     limit below rows accepted
Going down does not set the error flag   3     2       6,478,966   39 s    row lost without an error
No resynchronisation                     3     2       3,070,703   18 s    marker after later rows
Commit during a resynchronisation        3     2       3,063,144   19 s    marker after later rows
Limit jump after the end aligns          3     2       58,179      0 s     limit below rows accepted
Transmit copy of the limit not held      3     2       150,580     1 s     limit below rows accepted
No credit freeze                         3     2       147,819     1 s     limit over-issued
One reserved row instead of the freeze   3     2       388,755     3 s     limit over-issued
No freeze, limit checks off              3     2       851,801     5 s     buffer overflow
Inserted marker not counted              3     2       202,796     1 s     marker without a loss
=======================================  ====  ======  ==========  ======  ==========================

The fault budget and the row count are the cuts that make a run finish within
five minutes. rumur's liveness proof is the slowest part, so liveness is proven
only with 2 rows and 2 faults, and no variant is seen to break it. Runs with 3
faults, or with a buffer of 3 rows, do not finish within five minutes. Note
that with a buffer of 2 rows a start block never finds two markers missing,
because the freeze gives no new credit until the last missing marker is found.
That case is therefore not reached, and a resynchronisation is reached only
through one marker that the start block cannot write and through frames that
it discards.

The model leaves out the host's error clear, ``cfg_link_enable``, the core
reset, the 64-cycle timer (replaced by one status block with state down having
left, and the jump of the limit before aligning), the 256-cycle status timeout,
lane timing, the length of the decoder's pipeline and the crossing of the state
word to ``tx_clk``, which the model takes as immediate. The Gray-code hazard
that the 8-cycle delay avoids is therefore not modelled. It also leaves out
corruption of single fields (a corrupted start or terminate block becomes a
control block of unknown type) and the CRC arithmetic. The epoch is modelled
without wrap, and the 4-bit width rests on the argument in section 5.6.

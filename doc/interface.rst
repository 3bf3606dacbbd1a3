.. ----------------------------------------------------------------------------
.. interface.rst  Ports, formats, registers and resets of Llanrwst-SHUF
.. ----------------------------------------------------------------------------

=======================================
Llanrwst-SHUF interface specification
=======================================

1 Overview
==========

Llanrwst-SHUF is the DISTINCT shuffle stage of a query-offload NIC for a pod of
nine directly cabled nodes. Rows of 128 bits arrive from the query engine at one
row per core cycle. Each row is filtered by a local set, routed by key range to
one of eight peer links or to the local merge input, and merged with the rows
received from the eight peers into a final set. The final set emits every key
that it misses on the distinct stream and every key that it evicts on the spill
stream.

The block has two levels. The port partition ``shuf_port`` serves one link of
four lanes and is placed eight times (``u_port0`` to ``u_port7``). The top level
``shuf`` holds the row pipelines, the merge, the register ring node and all 28
SRAMs.

2 Clocks
========

All clocks are asynchronous to each other. The table gives the fastest period
of each clock, which is the period that timing uses.

==================  ====================  ===========================================  ========================================
Clock               Frequency             Period                                       Domain
==================  ====================  ===========================================  ========================================
``core_clk``        1000 MHz              1.000 ns                                     row pipelines, SRAMs, core side of links
``p{P}_rx_clk{L}``  830.08 MHz 1.2045 ns  lane input register, deskew FIFO write side
``p{P}_tx_clk``     830.08 MHz 1.2045 ns  framer, scramblers, transmit gearboxes
``ring_clk``        100 MHz               10.0 ns                                      register ring node
==================  ====================  ===========================================  ========================================

Each lane clock may run up to 100 ppm from 830.08 MHz. The PHY drops
``rx_valid`` only to remove surplus cycles of a lane clock, so the words of two
lanes of one link wander by at most one word against each other. The PHY keeps every lane
and transmit clock running during a reset, on its reference clock while unlocked.
In scan shift mode every clock runs at 10 ns.

3 Ports
=======

3.1 Top level
-------------

The ports of ``shuf`` are listed below. ``{P}`` is 0 to 7 and ``{L}`` is 0 to 3.
Resets are active low and asynchronous at the pin.

=====================  ===  =====  ==========================  ===============================
Port                   Dir  Width  Clock                       Description
=====================  ===  =====  ==========================  ===============================
``core_clk``           in   1      core clock
``core_rst_n``         in   1      async                       core reset
``s_row_tdata``        in   128    core_clk                    row input data (section 4)
``s_row_tvalid``       in   1      core_clk                    row input valid
``s_row_tready``       out  1      core_clk                    row input ready
``s_row_tlast``        in   1      core_clk                    last beat of a stream
``m_distinct_tdata``   out  128    core_clk                    distinct output data
``m_distinct_tvalid``  out  1      core_clk                    distinct output valid
``m_distinct_tready``  in   1      core_clk                    distinct output ready
``m_distinct_tlast``   out  1      core_clk                    end of a stream's distinct keys
``m_spill_tdata``      out  128    core_clk                    spill output data
``m_spill_tvalid``     out  1      core_clk                    spill output valid
``m_spill_tready``     in   1      core_clk                    spill output ready
``m_spill_tlast``      out  1      core_clk                    end of a stream's spilled keys
``p{P}_rx_clk{L}``     in   1      recovered lane clock
``p{P}_rx_data{L}``    in   32     rx_clk                      lane receive word
``p{P}_rx_valid{L}``   in   1      rx_clk                      lane receive word valid
``p{P}_tx_clk``        in   1      transmit clock of the link
``p{P}_tx_data{L}``    out  32     tx_clk                      lane transmit word
``p{P}_rx_rst_n``      in   1      async                       link receive reset
``p{P}_tx_rst_n``      in   1      async                       link transmit reset
``ring_clk``           in   1      register ring clock
``ring_rst_n``         in   1      async                       register ring reset
``ring_in``            in   8      ring_clk                    ring bytes from the west
``ring_out``           out  8      ring_clk                    ring bytes to the east
``scan_en``            in   1      scan shift enable
``scan_mode``          in   1      scan test mode
``scan_in``            in   51     scan chain inputs
``scan_out``           out  51     scan chain outputs
=====================  ===  =====  ==========================  ===============================

Scan chains 6P to 6P+5 belong to partition P (chain order within a partition is
given in 3.2). Chains 48 and 49 are the top's ``core_clk`` chains and chain 50
is its ``ring_clk`` chain.

3.2 Port partition
------------------

``shuf_port`` has the north ports of one link without the ``p{P}_`` prefix and
the south ports below. Its parameter ``DESKEW_DEPTH`` (default 16, a power of
two) sets the depth of each lane's deskew FIFO.

==============================  ===  =====  =====================  ==========================================
Port                            Dir  Width  Clock                  Description
==============================  ===  =====  =====================  ==========================================
``rx_clk0`` .. ``rx_clk3``      in   1      recovered lane clocks
``rx_data0`` .. ``rx_data3``    in   32     rx_clkL                lane receive words
``rx_valid0`` .. ``rx_valid3``  in   1      rx_clkL                lane receive word valid
``tx_clk``                      in   1      transmit clock
``tx_data0`` .. ``tx_data3``    out  32     tx_clk                 lane transmit words
``rx_rst_n``                    in   1      async                  link receive reset
``tx_rst_n``                    in   1      async                  link transmit reset
``core_clk``                    in   1      core clock
``core_rst_n``                  in   1      core_clk               core reset, already synchronised
``txq_data``                    in   128    core_clk               row to transmit
``txq_valid``                   in   1      core_clk               row to transmit valid
``txq_ready``                   out  1      core_clk               partition accepts a row
``rxq_data``                    out  128    core_clk               received row
``rxq_valid``                   out  1      core_clk               write one row into the receive buffer
``rxq_commit``                  out  1      core_clk               commit the open frame's rows
``rxq_abort``                   out  1      core_clk               discard the open frame's rows
``rxq_release``                 in   1      core_clk               one row read out of the receive buffer
``rxq_free``                    in   9      core_clk               free rows in the receive buffer (0 to 256)
``cfg_link_enable``             in   1      core_clk               allow the link to come up
``cfg_error_clear``             in   1      core_clk               clear ``stat_error`` (one-cycle pulse)
``stat_link_up``                out  1      core_clk               link is up
``stat_aligned``                out  1      core_clk               all four lanes locked and aligned
``stat_error``                  out  1      core_clk               sticky link error
``stat_crc_error``              out  1      core_clk               one-cycle pulse for each discarded frame
``scan_en``                     in   1      scan shift enable
``scan_mode``                   in   1                             scan test mode, unread in the partition
``scan_in``                     in   6      scan chain inputs
``scan_out``                    out  6      scan chain outputs
==============================  ===  =====  =====================  ==========================================

The partition's chains are, in order: 0 ``core_clk``, 1 ``tx_clk``, 2 to 5
``rx_clk0`` to ``rx_clk3``. In the RTL the scan outputs are driven low and the
scan inputs are unused until scan insertion.

``core_rst_n`` of a partition is a synchronous, active-low reset in the core
domain. The top synchronises the pin once and delivers it to every partition
and to its own logic through the same number of register stages.

3.3 Partition queues
--------------------

``txq`` is a valid and ready interface: a row moves in every cycle in which
``txq_valid`` and ``txq_ready`` are both high at the partition's pins.
``txq_ready`` is driven from a register. The partition drops ``txq_ready``
while the link is down, while it has no credit for one more row, while its
transmit FIFO is full and while either side of the transmit path is in reset.

``rxq`` has no ready. Each cycle with ``rxq_valid`` high writes ``rxq_data`` as
the next row of the open frame. ``rxq_commit`` makes every row written since the
last commit or abort visible to the merge, and ``rxq_abort`` discards them. A
commit or abort is never asserted in a cycle with ``rxq_valid`` high. Rows are
written at most once every cycle, and the partition's credits guarantee that a
write always finds room.

``rxq_release`` pulses once for every row (data or end marker) that the merge
reads out of the receive buffer. ``rxq_free`` is 256 minus the rows that the
buffer holds, committed or not. Both pass through the same number of register
stages and lag the buffer by 3 cycles. A late release only makes the
partition's credit smaller. A write reaches the buffer 3 cycles after the pins,
so ``rxq_free`` can read high just after writes. The partition's credit
follows its own count of writes, aborts and releases (5.7), which a link
restart keeps, so the partition's logic never reads ``rxq_free``. Only an RTL
assertion compares it with that count.

4 Rows and streams
==================

4.1 Row format
--------------

Every row on the input, on both outputs, in the buffers and on the links has
the format below.

=======  =========  ============================================
Bits     Name       Description
=======  =========  ============================================
119:0    ``key``    the key; only these bits are compared
126:120  ``flags``  carried with the key, never compared
127      ``nokey``  the beat carries no key (end of stream only)
=======  =========  ============================================

A beat with ``nokey`` set carries no key, and its other bits are zero on the
outputs. Inside the block such a beat is an end marker.

4.2 Input stream
----------------

A row is accepted in each cycle with ``s_row_tvalid`` and ``s_row_tready`` high.
A stream ends with a beat that has ``s_row_tlast`` set. If that beat has
``nokey`` clear, its key is processed like any other row. A beat with ``nokey``
set is allowed on a ``tlast`` beat, so a node with no rows can still end a
stream, and a ``nokey`` beat without ``tlast`` is accepted and ignored.

After the ``tlast`` beat the input sends one end marker to each of the eight
links and to the local merge input, so ``s_row_tready`` is low for at least one
cycle. It then stays low while the local set is cleared (256 cycles). The next
row accepted belongs to the next stream.

4.3 Output streams
------------------

Both outputs follow AXI4-Stream: a beat moves in each cycle with ``tvalid`` and
``tready`` high, and ``tdata`` and ``tlast`` hold while ``tvalid`` is high and
``tready`` low. Each miss of the final set gives one beat on ``m_distinct``
with the row's key and flags. Each eviction gives one beat on ``m_spill`` with
the evicted key and its flags, offered in the same cycle as the distinct beat
of the key that evicted it. A key spilled in its own decision because a write
queue was full (4.5) is offered on ``m_spill`` only after its distinct beat has
been sent. Both outputs leave in decision order: the beats of a decision are
offered only after every beat of earlier decisions has been sent, so
back-pressure on one output also holds the other.

A stream's result ends when the end markers of all nine sources (eight links
and the local input) have reached the final set and every row before them has
been decided. Both outputs then give one beat with ``nokey`` set and ``tlast``
high, after every key of that stream. The two ``tlast`` beats are offered
together, like the beats of one decision. Keys of the next stream follow only
after both ``tlast`` beats have been sent and the final set has been cleared.

4.4 What the outputs contain
----------------------------

The order of rows from one source (the local input or one link) is kept. The
order between sources is free, and the merge may take them in any order. For
each stream, the outputs obey these rules, which the testbench checks:

1. Every key that entered the stream on any of the nine nodes and was routed to
   this node appears on ``m_distinct`` at least once before the stream's
   ``tlast``, unless a link of this node reported an error during the stream
   (5.10).
2. A key appears on ``m_distinct`` a second time only after it has appeared on
   ``m_spill`` since its previous appearance.
3. Every key on ``m_spill`` has appeared on ``m_distinct`` in an earlier cycle
   of the same stream.
4. No key appears on either output that did not enter this stream.
5. No key of a stream appears on either output after that stream's ``tlast``,
   and no key of the next stream appears before it.

A miss evicts a key only when both ways of its set hold valid keys, counting
the writes still pending to that set. When the keys routed to this node in one
stream number at most 2,048 and no
more than 512 of them share a final-set bank, and no more than 2 share a set,
nothing is evicted for capacity. Keys are then emitted exactly once and the
spill stream is empty, apart from keys spilled because a write queue was full
(4.5).

4.5 Requests that meet
----------------------

The cases in which two requests meet on one key, set or buffer have these
outcomes.

====================================  ===================================================
Case                                  Outcome
====================================  ===================================================
Same key in consecutive input rows    The local set drops a row whose key it holds or
                                      still has queued for insertion, even when a later
                                      insert will replace it. If the local write queue
                                      was full, both rows may survive. The final set
                                      then emits the key once.
Same key from two sources             The first granted row misses and is emitted, the
                                      later one hits and is dropped.
New keys in one final-set set         Hit test and way choice see the SRAM words and
in consecutive grants                 every pending write to that set, so two new keys
                                      never take the same way, and each key that is
                                      overwritten is spilled exactly once.
Final-set write queue full            The new key is emitted on ``m_distinct`` and on
                                      ``m_spill`` in the same decision, as if inserted
                                      and evicted at once. No other key is evicted by
                                      that decision. The merge never stalls for a bank
                                      conflict.
Local-set write queue full            Each bank queues 2 inserts and writes one in a
                                      cycle in which that bank is looked up neither then
                                      nor in the cycle before. An insert that finds the
                                      queue full is dropped. Only the filter weakens.
Link write and merge read on one      The write has priority. The merge does not grant
receive buffer                        that link in the cycle of the write.
Router write and partition read on    The write has priority. The read waits for a free
one transmit buffer                   cycle.
No credit on a link                   ``txq_ready`` falls. The transmit buffer fills, and
                                      the input stops accepting once a buffer cannot take
                                      every row that may still be in flight toward it.
Output not ready                      The merge stops granting while the output queues
                                      cannot hold every row in flight. No row is lost.
End marker of one source              The merge grants nothing more from that source
                                      until the markers of all nine sources are granted,
                                      the final set has decided every row and has been
                                      cleared.
Register write to the routing tables  Takes effect for rows accepted later. Changing the
during a stream                       tables inside a stream breaks rule 1 of 4.4, so
                                      the host changes them only between streams.
====================================  ===================================================

4.6 Hash and routing
--------------------

Every node uses the same hash. From the key ``k`` it forms three values by XOR:

=========  ====  ===============================================================================
Value      Bits  Formula
=========  ====  ===============================================================================
``route``  16    ``k[15:0] ^ k[55:40] ^ k[95:80]``
``lidx``   10    ``k[25:16] ^ k[65:56] ^ k[105:96]``
``fidx``   10    ``k[35:26] ^ k[75:66] ^ k[115:106] ^ {6'b0, k[39:36] ^ k[79:76] ^ k[119:116]}``
=========  ====  ===============================================================================

The local set uses bank ``lidx[9:8]`` and index ``lidx[7:0]``. The final set
uses bank ``fidx[9:8]`` and set ``fidx[7:0]``. ``route`` uses key bits that the
set indices do not use, so the routing does not bias the banks at the
destination.

The range of a row is the number of the eight bounds ``BOUND0`` to ``BOUND7``
(section 7) that are less than or equal to ``route``, so it is 0 to 8 when the
bounds ascend. The destination of a range is given by ``DEST``: 0 to 7 sends the
row to that link, 8 to the local merge input. Values 9 to 15 are treated as 8.

5 Link
======

5.1 Lanes and blocks
--------------------

A link carries 66-bit blocks over four lanes. A block is a 2-bit sync header and
a 64-bit payload. The header is ``2'b01`` for a data block and ``2'b10`` for a
control block. On a lane, bit 0 of each 32-bit word is sent first, and a block
is sent header bit 0, header bit 1, then payload bits 0 to 63.

The transmitter stripes blocks over the lanes in turn: block ``n`` after an
alignment marker goes to lane ``n mod 4``. All four lanes therefore carry the
same number of blocks, and a stripe of four blocks is read together by the
receiver.

Each lane's payload bits are scrambled by the self-synchronising scrambler
``1 + x^39 + x^58``, in the order in which they are sent. The header and
alignment markers are not scrambled, and an alignment marker does not advance
the scrambler.

The transmit gearbox packs 16 blocks into 33 words of each lane, so the framer
supplies half a block to each lane on 32 of every 33 ``tx_clk`` cycles. The first
stripe after a transmit reset is an alignment marker.

5.2 Alignment markers
---------------------

Every lane carries an alignment marker after each 511 other blocks, on all four
lanes in the same stripe. The marker is a control block (header ``2'b10``)
whose payload bytes 0 to 7 are ``0xC1 0x68 0x21 L 0x3E 0x97 0xDE ~L``, where
``L`` is the lane number and ``~L`` is the complement of ``L``. A marker is the
only block with byte 0 equal to ``0xC1``.

5.3 Control blocks
------------------

Payload byte i is bits 8i+7 to 8i. Byte 0 of a control block's payload gives
its type. The receiver ignores a control block of any other type and counts it
as a framing error (5.8).

====  =========  ====================================================================
Type  Name       Fields (payload bits)
====  =========  ====================================================================
0x1E  status     [9:8] state, [15:10] ends, [31:16] limit, [47:32] seq,
                 [51:48] epoch, [55:52] echo, [63:56] check
0x78  start      [15:10] ends, [47:32] seq, [51:48] epoch, [63:56] check,
                 all other bits of [55:8] zero
0x87  terminate  [12:8] row count (1 to 16), [63:32] CRC-32
0xC1  marker     section 5.2
====  =========  ====================================================================

The fields of a status block are listed below. The start block uses the same
positions for the fields that it carries.

=====  ===============================================================================
Field  Meaning
=====  ===============================================================================
state  sender's link state: 0 down, 1 aligned, 2 up
ends   number of end markers that the sender has sent since its core reset, modulo 64
limit  credit limit: the sender accepts rows with ``seq < limit``; 0 unless state is up
seq    sequence number of the next row that the sender will send in this session;
       in a start block, the sequence number of the frame's first row; 0 unless the
       sender is up
epoch  sender's epoch, the count of its restarts modulo 16 (5.6)
echo   epoch field of the last status block that the sender received with a good check
check  CRC-8 (polynomial ``x^8 + x^2 + x + 1``, preset zero) of payload bits 55:0
=====  ===============================================================================

A status block or start block whose check fails is treated as a control block
of unknown type. The same fields arrive again in the next status block, so a lost
or corrupted status block loses nothing. Sequence numbers and limits are 16-bit
and are compared modulo 2^16. End counts are compared modulo 64, and a count
ahead by 1 to 31 is larger.

CRC bit order. Both CRCs shift the message in from its highest bit down to bit
0, with the register's top bit as feedback. The CRC-8 message is payload bits
55 down to 0.

5.4 Frames
----------

A frame is a start block, two data blocks for each row (row bits 63:0, then row
bits 127:64), and a terminate block. It holds 1 to 16 rows. The CRC-32 has the
generator ``0x04C11DB7``, is preset to all ones at the start block, takes the
payload of every data block of the frame from bit 63 down to bit 0, and is sent
without inversion.

The framer closes a frame after 16 rows, after an end marker, and whenever its
FIFO has no next row, so an end marker is always the last row of its frame.
Between two frames it sends at least one status block. When it has no row to
send, it sends status blocks.

The own framer sends blocks in pairs, but a peer need not. The receiver takes
a frame that starts in either block of its two-block decoder step, and so a row
whose high half arrives first in its step. A peer may send any number of status
blocks between frames, repeat a status block unchanged, or send one a block
late.

5.5 Block lock and lane alignment
---------------------------------

The receive gearbox of each lane searches for the block boundary. A lane is
locked after 64 blocks in a row with a valid header (``01`` or ``10``), and it
loses lock when 16 of 64 headers are invalid. While hunting it slips one bit
after each invalid header and tests the next header one block later.

After lock, each lane waits at the first alignment marker that it finds. When
all four lanes hold a marker with their own lane numbers, they are read together
from then on and the link is aligned. Alignment is lost when the four lanes do
not all carry a marker in the same stripe, or when any lane loses lock. The
deskew FIFOs absorb up to ``DESKEW_DEPTH`` minus 8 words of skew between lanes
(8 words at a depth of 16, which is 9.6 ns), with one word of ``rx_valid``
wander.

The frame decoder takes two blocks in every core cycle, which is 24% more than
the lanes deliver, so the deskew FIFOs hold no backlog from the decoder in
normal traffic. A step can begin at any block of a stripe. A step whose two
blocks cannot share a record, such as a terminate block followed by a start
block, is taken apart: its first block goes alone, and the next step begins at
the second block. The decoder thereby falls into the peer's pairs, and a peer
that sends frames back to back in either block of a step, with any number of
status blocks between them, costs at most half a cycle after each odd run of
status blocks.

Three other cases cost the decoder time. A start block that waits for a
resynchronisation (5.9) holds the stripes, a start block that ends an open frame
is followed by an empty cycle, and a step is taken apart when a data block is
followed by a start or status block or a start block by a status block (5.8).
Each lost cycle adds about 0.81 words to every lane's FIFO, and each full step
takes 0.19 words off. At the largest skew an early lane's FIFO has room for
about five words more, so it absorbs six lost cycles in a row, and any number
while no more than one cycle in six is lost. Only the wait for a
resynchronisation can last longer than one cycle, and the decoder bounds it by
a hold debt: each core cycle in which a stripe waits and no full step is taken
adds 5, every other cycle takes 1 off, and a start block waits only while the
debt is at most 15. The debt counts a lost cycle as more and a full step as less
than the words that the FIFOs gain and lose, so a wait lasts at most four
cycles, and a start block waits only while the holds before it have left less
than four cycles of lane words in the FIFOs.

5.6 Link states and bring-up
----------------------------

Each end keeps a link state, an epoch and a peer epoch in the core domain. The
state, the epoch and the peer epoch (as ``echo``) go out in every status block.

=======  ============================================================
State    Meaning
=======  ============================================================
down     not aligned, or a restart is in progress; no frames are sent
aligned  ready to go up, waiting for the peer
up       frames may be sent and are accepted
=======  ============================================================

The epoch is a 4-bit count that is incremented each time the end goes down from
aligned or up. The peer epoch is the ``epoch`` field of the last status block
received with a good check. A pair of epochs names one session, and a status
block shows by its ``echo`` whether the sender has heard the receiver's current
epoch.

An end goes from down to aligned when its receiver is aligned, its link resets
and the core reset are released, ``cfg_link_enable`` is high, and it has been
down for at least 64 core cycles with its transmit side out of reset, long
enough for a status block with state down to leave.

An end goes from aligned to up when it receives a status block with state
aligned or up whose ``echo`` equals its own epoch, and no end marker of the
peer is missing (5.9). The block's ``epoch`` becomes the session's peer epoch.

An end goes down when its receiver loses alignment, when either of its link
resets or the core reset is asserted, and when ``cfg_link_enable`` is low. An
end that is up also goes down when it receives a status block with state down,
a status block whose ``epoch`` differs from the session's peer epoch, or a
sequence number behind ``accounted`` (5.8), and when it has received no status
block with a good check for 256 core cycles. A status block with state aligned
and the session's peer epoch is ignored, because the peer sends aligned until it
has heard this end.

While an end is up, it takes ``seq``, ``ends`` and ``limit`` only from status
blocks with state up, the session's peer epoch and an ``echo`` equal to its own
epoch. Other status blocks carry no information for the session.

When an end goes up, the sequence numbers of both directions restart at 0. Its
transmitter starts with no credit. Its receiver expects sequence number 0, and
its advertised limit rises from 0 as section 5.7 describes.

The epoch is compared modulo 16. A copy of an epoch in a block on the link is at
most one restart old, because an end stays down for 64 core cycles, which is
longer than a block takes from framer to decoder. A copy held as the peer epoch
of an end that is up is refreshed by every status block of the peer, so the
256-cycle timeout bounds its age to 4 restarts of the peer.

5.7 Credits
-----------

The receiver counts, for the session, ``accounted``: the rows that the sender
has sent and that have been written or are known to be lost. The receive buffer
holds ``held`` rows, committed or not. The limit that it advertises moves
toward

    accounted + 256 - held

computed from its own count of writes, aborts and ``rxq_release`` pulses, so a
late ``rxq_free`` or release only lowers it. After an aborted frame or lost rows
the limit stands still until a marker check (5.9) has found no end marker of
the peer missing. The rows of the lost or discarded frames then keep room for
every marker that is inserted in their place.

The advertised limit is 0 while the end is not up. It is set to 0 when the end
goes down and moves only while the end is up, at most one step in each core
cycle, and it never falls during a session. It crosses to ``tx_clk`` as a Gray
count. The jump to 0 at going down is not a single step. It is made 8 core
cycles after the end goes down, when the transmit domain has received the state
down and holds its copy of the count at 0, and that copy is used only while the
received state is up. Status blocks that are not up carry limit 0.

The transmitter accepts a row from ``txq`` (data or end marker) only while it is
up and the number of rows accepted in this session is less than the peer's
latest limit.

5.8 Frame errors and lost rows
------------------------------

The receiver writes a frame's rows to ``rxq`` as they arrive and commits them at
a terminate block whose row count and CRC-32 match. It aborts the open frame on
a CRC or count mismatch, on a start block or status block while a frame is open,
on a control block of unknown type inside a frame, when the link goes down, and
when a resynchronisation (5.9) discards it.
A start block ends the open frame and then opens its own. An aborted frame
pulses ``stat_crc_error`` and sets ``stat_error``.

A data block outside a frame is ignored and sets ``stat_error``. A terminate
block or a control block of unknown type outside a frame is ignored. Each of
these is counted as a framing error. A block with an invalid sync header is
treated as a control block of unknown type.

A start block whose ``epoch`` differs from the session's peer epoch belongs to
another session. The receiver ignores it and sets ``stat_error``, so the frame's
data blocks fall outside a frame. A start block received while the end is not
up is ignored in the same way.

A start block or status block of the session whose sequence number is ahead of
``accounted`` shows that rows were lost. The receiver adds them to
``accounted``, so their credit returns, and sets ``stat_error``. A sequence
number behind ``accounted`` is a protocol error: the receiver sets ``stat_error``
and takes the link down.

5.9 End markers on the link
---------------------------

The ``ends`` field lets the receiver replace an end marker that was lost with
its frame, or flushed from the transmit FIFO by a restart. The receiver keeps
the number of end markers that it has written since its own core reset. A
marker check compares that number with a received ``ends`` field, and each
missing marker is written and committed as a frame of one row, with
``stat_error`` set.

While the end is up, the check runs on every start block and on every status
block from which the end takes ``seq`` (5.6), after any lost rows have been added
to ``accounted`` and before a start block opens its frame. A start block that
finds one marker missing writes it as the first row of its own frame, unless it
ends a frame whose terminate block was lost, or a marker inserted just before is
still being written to ``rxq``. A status block writes one missing marker as a
frame of one row when no row follows it closely, and otherwise leaves it to a
later check.

A start block that finds more than one marker missing, because several frames
were lost together with their start blocks, or one missing marker that it
cannot write, starts a resynchronisation. The start block's own frame is
discarded as an aborted frame, even when its terminate block has already
arrived, and so is any frame that the decoder completes or holds open before
the resynchronisation reaches it, one core cycle after the check. The remaining
data and terminate blocks are ignored, while status blocks still change the
link state and add lost rows, and no block is checked for markers. Every
missing marker is written as a frame of one row, one every two core cycles
while the receive buffer has room, together with each end marker among the
rows of the discarded frames. The next start block waits, and it goes on as
the last of them is taken for writing, so that its own marker check, three
cycles later, follows that marker's commit. The wait is bounded
by the hold debt of 5.5: it is at most four core cycles, which covers three
missing markers when the start block arrives as the resynchronisation begins.
A start block that cannot wait longer is ignored with its frame, as one of
another session is (5.8), and its rows count as lost at the next sequence
number. No row of a later frame is therefore committed ahead of a missing
marker.

While the end is not up, the check runs on every decoder step that holds a
status block. Every frame that the peer sent before that block has arrived, and
none was taken while the end was down, so a marker still missing was lost. The
receiver inserts at most one missing marker for each such step, into a free row
of the receive buffer, and
waits for the merge when the buffer is full. It does not go up while a marker
is missing, so the limit of the next session counts the inserted rows.

The framer counts the end markers that it takes from the transmit FIFO and sends
that count. A link restart flushes the transmit FIFO and abandons an open frame
without a terminate block. Flushed markers are counted as sent, so the peer
inserts them. The core domain also counts the markers that it accepts from
``txq``, and while the transmit side is in reset the framer's count is loaded
from it, so markers dropped by a transmit reset are counted too. A core reset of
either node restarts the counts and the epochs, so a core reset during a stream
breaks that stream on every node of the pod, and the host then resets every
node before the next stream.

5.10 Errors
-----------

``stat_error`` is sticky until ``cfg_error_clear``. It tells the host that the
current stream's result may not be complete. The link has no retransmission.
It is set when:

- a frame is aborted,
- rows are lost (a sequence number ahead of ``accounted``),
- an end marker is inserted,
- the link goes down from up,
- a frame, a start block or a data block arrives that is not taken (the end is
  not up, another session's epoch, or outside a frame),
- a sequence number is behind ``accounted``.

Going down from up sets ``stat_error`` at both ends, because rows of the ended
session may be lost on the wire or in the deskew FIFOs without any other sign.
A transmit reset sets only the local flag, so the host reads ``LINK_ERROR`` of
both nodes of a link to know whether a stream is complete.

6 Register ring
===============

6.1 Ring protocol
-----------------

The ring passes bytes from ``ring_in`` to ``ring_out`` through every node in a
chain. The byte ``0x00`` is idle. A packet is seven consecutive bytes:

======  =======  =======================================================
Byte    Name     Contents
======  =======  =======================================================
0       header   [7] 1 (start), [6] write, [5] response, [4:0] hop count
1       address  register address
2 to 5  data     32-bit data, most significant byte first
6       status   0x00 in a request; in a response 0x01 done, 0x02 error,
                 0x03 no such register
======  =======  =======================================================

A byte with bit 7 set that arrives outside a packet starts a packet. A byte
that the node samples from ``ring_in`` on one ``ring_clk`` edge is sampled by
the next node 8 edges later. A request with a hop count above zero leaves with
the count reduced by one. A request with hop count zero is served by this node
and leaves as a response with hop count 0: a read carries the register's value
in its data bytes, and a write carries its own data. A read answered 0x02 or
0x03 carries its request's data bytes. Responses pass unchanged.

An address that is not a multiple of 4 or lies above 0x38 is answered with
status 0x03 by the ring node itself, without a core access. A read is issued to
the core domain after its address byte and a write after its last data byte.
A register access completes in the core domain through a toggle handshake with
synchronisers. An access that does not complete in time for its response is
answered with status 0x02, and a write is then not applied. Section 7.2 gives
the answers to accesses that meet a core reset.

6.2 Registers
-------------

The registers are 32 bits wide and live in the core domain. A core reset sets
them to their reset values. A ring reset does not change them.

====  =================  ====  ==========  =============================================
Addr  Name               Type  Reset       Description
====  =================  ====  ==========  =============================================
0x00  ``ID``             RO    0x53485546  block identifier
0x04  ``SCRATCH``        RW    0x00000000  no function
0x08  ``LINK_ENABLE``    RW    0x000000FF  [7:0] ``cfg_link_enable`` of each link
0x0C  ``LINK_STATUS``    RO    0x00000000  [7:0] ``stat_link_up`` of each link,
                                           [15:8] ``stat_aligned`` of each link
0x10  ``LINK_ERROR``     W1C   0x00000000  [7:0] sticky error of each link
0x14  ``CRC_ERRORS``     RO    0x00000000  4-bit saturating count of aborted frames
                                           for each link ([4P+3:4P]); a write clears all
0x18  ``BOUND01``        RW    0x38E41C72  [15:0] ``BOUND0``, [31:16] ``BOUND1``
0x1C  ``BOUND23``        RW    0x71C85556  [15:0] ``BOUND2``, [31:16] ``BOUND3``
0x20  ``BOUND45``        RW    0xAAAB8E39  [15:0] ``BOUND4``, [31:16] ``BOUND5``
0x24  ``BOUND67``        RW    0xE38FC71D  [15:0] ``BOUND6``, [31:16] ``BOUND7``
0x28  ``DEST0``          RW    0x76543210  destination of ranges 0 to 7 ([4R+3:4R])
0x2C  ``DEST1``          RW    0x00000008  [3:0] destination of range 8
0x30  ``ROWS_IN``        RO    0x00000000  rows with a key accepted at the input
0x34  ``ROWS_DISTINCT``  RO    0x00000000  beats with a key sent on ``m_distinct``
0x38  ``ROWS_SPILL``     RO    0x00000000  beats with a key sent on ``m_spill``
====  =================  ====  ==========  =============================================

The reset bounds cut the 16-bit ``route`` into nine nearly equal ranges, and
the reset destinations send range R to link R and range 8 to the local input.
Writing 1 to a bit of ``LINK_ERROR`` clears it. A write to ``CRC_ERRORS``
clears every count, but an error in the same cycle still counts. Writes to
read-only registers are ignored and answered with status 0x01. Bits not listed
read 0. The counters wrap, and they lag the ports by 2 cycles.

7 Resets
========

7.1 Reset domains
-----------------

Every reset is active low and asynchronous at its pin. Each is synchronised into
each domain that it clears, and functional flip-flops reset synchronously from
those synchronised copies. A FIFO between two clocks is reset from the union of
both sides' resets, and its reader stays in reset until its writer has left
reset. A core reset also clears the lane and transmit domains of every link, because
they hold FIFO sides. Each reset must be held for at least 16 cycles of the
slowest clock that it clears.

=================  ====================================================================  ====================
Reset              Clears                                                                Minimum length
=================  ====================================================================  ====================
``core_rst_n``     all core-domain logic of the top and the partitions,                  16 ``ring_clk``
                   both sides of every FIFO between clocks, both sides                   cycles (160 ns)
                   of the ring handshake, both sets (by a sweep after
                   release), the registers, every link (goes down)
``p{P}_rx_rst_n``  the lane input registers, both sides of the four                      16 ``rx_clk`` cycles
                   deskew FIFOs, block lock, alignment and the frame                     (19.3 ns)
                   decoder of link P; link P goes down
``p{P}_tx_rst_n``  the framer, scramblers and gearboxes of link P,                       16 ``tx_clk`` cycles
                   both sides of its transmit FIFO and of the status                     (19.3 ns)
                   word handshake; link P goes down
``ring_rst_n``     the ring node and both sides of the ring handshake                    16 ``ring_clk``
                                                                                         cycles (160 ns)
=================  ====================================================================  ====================

7.2 Behaviour during and after reset
------------------------------------

No port accepts a transfer while the logic behind it is in reset. A reset
reaches the logic through its synchronisers and distribution stages, so the
outputs follow it within a few cycles: ``m_distinct_tvalid``, ``m_spill_tvalid``
and ``s_row_tready`` are low from 16 core cycles after ``core_rst_n`` falls, and
a link's transmit lanes carry zeros from 5 ``tx_clk`` cycles after
``p{P}_tx_rst_n`` falls and from 8 ``tx_clk`` cycles after ``core_rst_n``
falls. ``ring_out`` carries 0x00 from the first ``ring_clk`` edge after
``ring_rst_n`` falls, and the ring node takes bytes again from the third
``ring_clk`` edge after ``ring_rst_n`` rises.

- During a core reset ``s_row_tready``, ``m_distinct_tvalid`` and
  ``m_spill_tvalid`` are low. After release both sets are cleared by a sweep of
  256 cycles that writes every word invalid, and ``s_row_tready`` rises when it
  ends. The first row accepted after that is processed normally. Every link
  comes up again by the handshake of 5.6.
- A link's receive or transmit reset takes only that link down. Rows committed
  in its receive buffer stay there and are merged. The open receive frame is
  aborted. The transmit FIFO holds 8 rows. Rows in it are dropped, and
  ``stat_error`` is set if there were any. ``txq_ready`` of the partition is
  low until the link is up again. It can stay high for up to 4 core cycles
  after ``p{P}_tx_rst_n`` falls, and rows taken then are counted as dropped.
  The link's transmit lanes carry zeros during a transmit reset and until the
  framer has loaded the status word, 7 ``tx_clk`` cycles after its reset
  synchroniser releases.
- A ring reset cuts off any register access in progress. A write whose request
  had already reached the core domain may have been applied. Traffic continues.
- A core reset cuts off register accesses. An access whose header the ring
  node takes from ``ring_in`` in the 12 ``ring_clk`` cycles before either edge
  of ``core_rst_n`` may be answered 0x01 or 0x02. Any other access taken while
  ``core_rst_n`` is low is answered 0x02. A read answered 0x01 carries the
  register's value, and a write answered 0x01 was applied. A write answered
  0x02 was not applied, or was applied before the reset and cleared by it.

8 Scan
======

In shift mode ``scan_en`` and ``scan_mode`` are 1 and every clock runs at
10 ns. Each chain holds flip-flops of one clock only, so no lock-up latch is
needed. Synchroniser flip-flops and reset synchronisers are not on any chain.
The ASAP7 scan flip-flop has only an inverted output, so every stage of a chain
inverts. The test enables of the clock gates are tied to ``scan_en``. The
partition's chains hold 4,163 (``core_clk``), 909 (``tx_clk``) and 554 flops
(each ``rx_clk``) in the placed design of run P3, and the length of each chain
is read from the design.

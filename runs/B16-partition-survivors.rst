.. ----------------------------------------------------------------------------
.. B16-partition-survivors.rst  Lost rows, lane faults and early start on link 0
.. ----------------------------------------------------------------------------

=====================================================
B16: survivors of the port partition's mutants
=====================================================

The last sign-off run left nine survivors in ``u_port0``, listed below. Seven
are now caught by new checks at the end of the ``repeats`` run, which was the
shortest of the twelve, and two are not reached, for the reasons given at the
end. The RTL is unchanged.

===  ===============================  ======================================================
No.  File                             Change
===  ===============================  ======================================================
1    ``shuf_port_rx_decode.v``        ``rows_lost`` held at 0
2    ``shuf_port_rx_decode.v``        ``pair_ignored`` held at 0 for a data block outside a
                                      frame
3    ``shuf_port.v``                  ``rows_flushed_last`` held at 1 in ``error_event``
4a   ``shuf_port_rx_lane.v``          bit 2 of the ``bad_count`` increment inverted
4b   ``shuf_port_rx_lane.v``          bit 0 of ``bad_count`` inverted at its output
5    ``shuf_port_rx_align.v``         ``marker_ready[3]`` held at 0 in ``any_marker``
6    ``shuf_port_tx_queue.v``         the core reset of ``writer_running`` held inactive
7a   ``shuf_port_rx_decode.v``        bit 0 of the hold debt held at 0 in the drain
7b   ``shuf_port_rx_credit.v``        ``!skid_load`` held at 0 in ``insert_resync``
===  ===============================  ======================================================

Bench tests
===========

The loopback model of a link gained header and marker faults. Headers are
not scrambled, so a header can be changed in the lane FIFO without touching
any other block. ``run_link_faults`` (alone as ``+test=link_faults``) runs
the cases below on link 0. Each is followed by a check that ``LINK_ERROR``
reads exactly the link's bit or nothing, that ``CRC_ERRORS`` reads 0 and
that the link went down only where it must.

- Every block of the next frame, of one key row, gets an invalid header. The
  receiver ignores the blocks one by one, which sets no error, and the next
  status block's sequence number shows the row lost, which must set
  ``LINK_ERROR`` (interface specification 5.8 and 5.10). The frame's key
  must be the only one missing.
- A status block on the idle link goes out with a data header. A data block
  outside a frame must set ``LINK_ERROR``.
- Lane 2 gets two bursts of 15 invalid headers, from the 8th and the 104th
  block after a marker. The bursts lie 32 blocks apart modulo 64 and markers
  come every 512 blocks, so one burst falls whole within one 64-block window
  of the receiver, whatever the window's phase. The lane must keep lock
  (interface specification 5.5), so the link stays up and aligned. Two
  bursts of 16 must then take it down.
- The 200th block after a marker on lane 3 is replaced by lane 3's marker.
  A stripe with a marker on one lane alone must cost the alignment, so the
  link goes down and comes up again.

``run_decode_early`` (alone as ``+test=decode_early``) is the three-missing
case of run B13 on link 0, with the next frame's start block placed second in
the first decoder step of the second stripe after the resynchronising one,
two blocks earlier than before. Run B13 had found that 7a and 7b need a start
block that waits from the first cycle of the resynchronisation. The first
try put it straight after the resynchronising frame's terminate block. That
step is taken apart and adds 5 to the hold debt, so the start block could
wait only three cycles and was ignored with its frame on the scratch copy
below with no change selected, as interface specification 5.5 allows.

Placed as now, the start block reaches the decoder either one cycle before
the resynchronisation, when its frame is discarded as aborted, or in its
first cycle, when it waits four cycles and its frame is committed, as the
lane words fall. The check accepts either outcome and fails on a frame that
is ignored. The case repeats, at most five times, until two frames have been
committed, so the debt left by the first wait must have drained before the
second. In ``repeats`` the first round was discarded and the next two were
committed. Alone, the first two were committed, and with seeds 2 and 3, on
an earlier build of the same case, ``repeats`` passed after two and three
rounds.

Results
=======

The survivors were applied by hand to a scratch copy of the RTL, each
selected by a plusarg in ``u_port0`` alone. The copy and the RTL as it stands
were each built with the bench in Verilator 5.046 with ``--assert`` and
``-O1``, as the sign-off command builds it, and run with
``+verilator+seed+1``. The table gives the result of each run against each
survivor.

================================  ===============  ================  ===========  ===============
RTL                               ``link_faults``  ``decode_early``  ``repeats``  other 11 runs
================================  ===============  ================  ===========  ===============
as it stands                      pass             pass              pass         pass
1 ``rows_lost`` at 0              fail             not run           fail         not run
2 ``pair_ignored`` at 0           fail             not run           fail         not run
3 ``rows_flushed_last`` at 1      not run          not run           pass         pass
4a increment bit 2 inverted       fail             not run           fail         not run
4b ``bad_count[0]`` inverted      fail             not run           fail         not run
5 ``marker_ready[3]`` at 0        fail             not run           fail         not run
6 ``writer_running`` reset lost   not run          not run           pass         pass
6 with ``rows_dropped`` as well   not run          not run           pass         pass
7a debt bit 0 at 0 in the drain   not run          fail              fail         not run
7b ``!skid_load`` at 0            not run          fail              fail         not run
================================  ===============  ================  ===========  ===============

The bench's own lines from the ``repeats`` runs that fail::

    ERROR 7005.0 ns LINK_ERROR 0x00000000, expected 0x01
    ERROR 7005.0 ns test repeats: LINK_ERROR does not show exactly the rows lost on link 0
    ERROR 7925.0 ns test repeats: LINK_ERROR does not show exactly the data block outside a frame on link 0
    ERROR 10095.0 ns register 0x0c reads 0x0000fefe, expected 0x00000101 (mask 0x00000101)
    ERROR 10265.0 ns test repeats: link 0 lost lock at 15 invalid headers in 64
    ERROR 17728.0 ns test repeats: link 0 stayed aligned with a marker on lane 3 alone
    ERROR 25215.0 ns round 1: 2 keys missing, 1 in the resynchronising frame, 1 in the next, 1 frames aborted
    ERROR 25215.0 ns test repeats: the frame after a resynchronisation was ignored although its start block could wait

The lines are those of 1, 2, 4b (4a gives the same two), 5 and 7a (7b gives
the same two). By their counting, 4a loses lock at the 12th invalid header
of a window and 4b at the 8th.

On the RTL as it stands the twelve sign-off runs pass, two at a time, with
other jobs on the machine (load about 12). Only ``repeats`` changed, and it
was also run beside the previous bench's build at that load, which took 1.7 s
against 6.8 s.

========================  ============  ===========  ==========  ========
Run                       Result        Sim before   Sim after   Wall (s)
========================  ============  ===========  ==========  ========
workload                  BENCH PASS    25.6 us      25.6 us     6.4
repeats                   BENCH PASS    6.1 us       30.7 us     6.3
backpressure              BENCH PASS    31.3 us      31.3 us     5.2
local                     BENCH PASS    13.1 us      13.1 us     2.9
streams                   BENCH PASS    17.3 us      17.3 us     3.9
reset_each                BENCH PASS    36.7 us      36.7 us     8.3
reset_all                 BENCH PASS    24.9 us      24.9 us     5.5
reset_full                BENCH PASS    21.3 us      21.3 us     5.9
crc                       BENCH PASS    46.1 us      46.1 us     11.9
ring                      BENCH PASS    36.8 us      36.8 us     8.6
filter                    BENCH PASS    39.6 us      39.6 us     11.7
filter +lose_two=5        BENCH PASS    39.6 us      39.6 us     7.3
========================  ============  ===========  ==========  ========

The twelve runs took 43.5 s at that load and 29.5 s before the change at a
lower load. ``repeats`` stays well inside its 50 us watchdog, and with all
five rounds of the early case it would end near 40 us, by the length of a
round (4.4 us).

Not reached
===========

Survivor 3 changes ``stat_error`` only when rows are flushed from the
transmit FIFO. A flush follows only a restart of an end that was up, and
going down from up sets ``stat_error`` itself a few core cycles earlier
(between the two lie the state word's handshake into ``tx_clk``, the
framer's registers and the synchroniser of the flush flag). Only a
``LINK_ERROR`` clear that lands between the two would show the mutant, and
the interface specification gives no timing that would let the bench aim a
ring write at those cycles. No check was added.

Survivor 6 takes the core reset out of ``writer_running`` alone. The flop
then copies ``writer_rst_n``, which falls one cycle after ``core_rst_n``, so
the two differ only in the first cycle of a core reset, while
``rows_dropped``, its only reader, is held in reset. For the rest of the
reset, which lasts at least 160 ns (interface specification 7.1), both are
0. No input within the specification shows it. The variant that also takes
the reset out of ``rows_dropped`` differs only inside the same reset, where
``stat_error`` is held at 0. With either change the twelve runs pass.

The sign-off command's mutant draw and coverage groups were not run, and no
netlist was simulated.

.. ----------------------------------------------------------------------------
.. B13-resync-link0.rst  Resynchronisation cases on link 0
.. ----------------------------------------------------------------------------

======================================================
B13: resynchronisation cases on the mutated port
======================================================

The sign-off mutates ``u_port0`` only, and the bench's resynchronisation
cases ran on link 5. Three control mutants of the resynchronisation logic
survived there: the hold debt's bit 0 held at 0 in the drain test, the
first-cycle term of ``decoder_quiet`` held at 1, and the ``!skid_load`` term
of ``insert_resync`` held at 0. The RTL is unchanged.

Bench tests
===========

``run_decode_markers`` now takes the link. Two cases run on link 0 at the end
of the ``crc`` run.

The open case (``+test=decode_open``) keeps the first frame, of one key row,
loses its terminate block and the marker frame after it, and sends the kept
blocks directly ahead of the next start block. That start block ends the open
frame and finds one marker missing, which it cannot write, so it
resynchronises (interface specification 5.8 and 5.9). The test checks that
neither frame's key appears on an output, that no other key is missing, that
``CRC_ERRORS`` reads 2 for link 0, that ``LINK_ERROR`` reads 0x01 and that the
link stays up.

The three-missing case (``+test=decode_three``) is the followed case with five
marker frames, so three markers are missing and the next frame must be
committed.

Results
=======

The mutants were applied to a copy of the RTL whose ``u_port0`` alone takes a
parameter, with ``+mutant=N`` choosing the change. The copy and the bench were
built in Verilator with ``--assert`` and run with ``+verilator+seed+1``, not
through the sign-off command.

=================================  ===============  ================  ========
RTL                                ``decode_open``  ``decode_three``  ``crc``
=================================  ===============  ================  ========
as it stands                       pass             pass              pass
debt bit 0 at 0 in the drain       pass             pass              pass
``decoder_quiet`` in first cycle   fail             pass              fail
no insert in the first cycle       pass             pass              pass
=================================  ===============  ================  ========

With ``decoder_quiet`` in the first cycle the RTL's own assertion stops the
run, and with ``+verilator+noassert`` the bench's check fails::

    [2719.0 ns] %Error: shuf_port_rx_credit.v:451: Assertion failed in shuf_tb.dut.u_port0.u_rx.u_credit: 'assert' failed.
    ERROR 2734.0 ns output check: key of a discarded frame on m_distinct (key 47fac6dcb30cf36003362a76d6d6de)
    ERROR 3581.0 ns 1 keys missing, 2 in the discarded and ignored frames

The other two mutants survive. The link model sends the next start block two
stripes after the resynchronising one, and it reaches the decoder in the
resynchronisation's second cycle, not its first: with two markers missing it
waits one cycle (run U2). With three missing it is held in cycles 2 to 4, a
wait of three cycles, which the debt mutant still allows, and with the first
insert one cycle late it is held in cycles 2 to 5, four cycles, which the
bound allows. Both need the start block one stripe earlier, so that it waits
from the first cycle. That was not built.

On the RTL as it stands the twelve sign-off runs pass, four at a time.

========================  ============  ========
Run                       Result        Wall (s)
========================  ============  ========
workload                  BENCH PASS    7.3
repeats                   BENCH PASS    1.4
backpressure              BENCH PASS    8.9
local                     BENCH PASS    2.7
streams                   BENCH PASS    3.9
reset_each                BENCH PASS    6.4
reset_all                 BENCH PASS    4.9
reset_full                BENCH PASS    4.8
crc                       BENCH PASS    8.2
ring                      BENCH PASS    6.2
filter                    BENCH PASS    8.7
filter +lose_two=5        BENCH PASS    6.8
decode_open (alone)       BENCH PASS    0.7
decode_three (alone)      BENCH PASS    2.0
========================  ============  ========

The twelve runs took 70.2 s together. The ``crc`` run now ends at 46.1 us
against 38.5 us, close to its 50 us watchdog. The sign-off mutants and
coverage groups were not run.

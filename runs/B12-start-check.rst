.. ----------------------------------------------------------------------------
.. B12-start-check.rst  Start-block marker check tested on every link
.. ----------------------------------------------------------------------------

===================================================
B12: the start block's marker check on every link
===================================================

Run B11 left one control survivor in the receive decoder of ``u_port2``::

    rtl/shuf_port_rx_decode.v:198: the value after 'if (link_up && payload[51:48] == session_epoch && !resync_hold) begin' inverted, in the logic of u_port2.u_rx.u_decode.pair_check_start

With it, no start block of link 2 runs the marker check. A marker that only
that check could find is then written by a later status block's check, after
the rows of the start block's frame, and a start block that should begin a
resynchronisation does not (interface specification 5.9). The bench's
marker-loss cases ran on links 4 and 5 only, so no run on link 2 depended on
the start block's check. The RTL is unchanged.

Bench test
==========

``run_decode_start`` (alone as ``+test=decode_start``, and at the end of the
``crc`` run) sends an empty stream and then a stream of 207 keys that opens
with one key for each link. The loopback model of every link gives the empty
stream's frame, a lone end marker, the previous session's epoch, so the
receiver ignores it (interface specification 5.8). It forges the status blocks
after that frame, up to the next start block, to say aligned, which an end
that is up ignores. On all eight links at once the next stream's first start
block is then the only marker check that can find the marker before that
frame's rows. The test checks that every link's frame was ignored and carried
no key, that no key is missing, that ``CRC_ERRORS`` reads 0, that
``LINK_ERROR`` reads 0xFF and that no link goes down. The scoreboard's rules 4
and 5 hold every key of the second stream to that stream.

The next stream must open with a key for each link. In its first version the
test sent 200 random rows, and on seed 9 link 0 received none of the first 44.
The empty stream then waited at the merge for link 0's marker, which no status
block could insert, until the local queue stopped the input, and the stream
never ended.

Results
=======

The test was run on a copy of the RTL whose decoder takes a parameter that
holds the start block's check at 0, set in ``u_port2`` only, and on a second
copy that selects the port by a plusarg. Both copies were built with the bench
in Verilator and run with ``+verilator+seed+1``, not through the sign-off
command.

===============================  ============================  ============================
RTL                              ``decode_start``              ``crc``
===============================  ============================  ============================
as it stands                     pass (seeds 1 to 13)          pass
check at 0 in ``u_port2``        fail                          fail
check at 0 in any one port       fail on each of ports 0 to 7  fail on each of ports 0 to 7
===============================  ============================  ============================

With the check at 0 in ``u_port2``, the ``crc`` run passes every test before
the new one, as it did in run B11, and fails in it::

    ERROR 36772.0 ns output check: rule 4: distinct key that did not enter this stream (key e3628b3e790235e6e1dd714e19979a)
    ERROR 37330.0 ns 1 keys missing after a lost marker that a start block must insert
    ERROR 37835.0 ns test crc: rule 1: keys missing on m_distinct in a stream that must be complete
    BENCH FAIL

The key is one that routes to link 2. In every port but 5, the ``crc`` run's
first failure is the new test; in port 5 an earlier marker-loss case fails
first. On the RTL as it stands the twelve sign-off runs pass, four at a time,
with other jobs on the machine (load about 8).

========================  ============  ========
Run                       Result        Wall (s)
========================  ============  ========
workload                  BENCH PASS    6.0
repeats                   BENCH PASS    1.3
backpressure              BENCH PASS    6.9
local                     BENCH PASS    3.0
streams                   BENCH PASS    3.9
reset_each                BENCH PASS    8.2
reset_all                 BENCH PASS    5.5
reset_full                BENCH PASS    4.8
crc                       BENCH PASS    9.3
ring                      BENCH PASS    6.9
filter                    BENCH PASS    8.9
filter +lose_two=5        BENCH PASS    9.2
decode_start (alone)      BENCH PASS    1.0
========================  ============  ========

The twelve runs took 73.9 s together at that load, and 64.6 s at a lower load
with the test's first version. The test adds about 2.5 us of simulated time to
the ``crc`` run, which now ends at 38.5 us, or about 0.5 s. The sign-off
mutants and coverage groups were not run.

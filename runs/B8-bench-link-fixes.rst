.. ----------------------------------------------------------------------------
.. B8-bench-link-fixes.rst  Bench after the link and register mends
.. ----------------------------------------------------------------------------

==================================================
B8: bench after the link and register mends
==================================================

Seven faults of the partition's link logic and the register handshake were
mended in the RTL, each with a test in the top bench that fails on the RTL
before the mend. The sign-off command allows twelve bench runs, so each test
runs inside one of the twelve listed runs, after (or, for the status block
checks, before) that run's own test. Every test also runs alone under its own
``+test`` label.

Tests and their failures before the mends
=========================================

Each test was run on the RTL before its mend, with the line that it printed:

============================  ==============  ==================================================
Fault                         Run             Failure before the mend
============================  ==============  ==================================================
Restart with a full receive   backpressure    ``shuf_port_rx_credit.v:390`` assertion; with
buffer advertises a row                       assertions off, "link 2: limit 7 in a session that
                                              began with room for 0 rows and the outputs held"
Receive reset during a frame  reset_each      "link 3 advertises limit 547 at seq 292 with its
leaks credit                                  receive buffer empty, 255 rows ahead"
Start block that ends a       crc             ``shuf_port_rx_decode.v:605`` assertion; with the
frame meets a row write                       assertion off, "key of a discarded frame on
                                              m_distinct"
First of two status blocks    crc             "link 5 up 2000 cycles after a status block with
in a step not checked                         its sequence number behind"
Status blocks mix the state   streams         "link 1: first status block of epoch 1 says state
of one epoch with another                     2, limit 384, seq 128"; "link 6: status block
                                              with epoch 0 and echo 0 after epoch 1"
Hunting lane drops words,     reset_all       "link 2 round 0: aligned at marker 2 after the
marker guard too late                         clean blocks start, not at marker 1"
Register read cut by a core   ring            "read of 0x08 with core_rst_n falling 53.8 ns
reset answered 0x01, data 0                   after the node took its header gave status 0x01
                                              data 0x00000000"
============================  ==============  ==================================================

The restart test covers two of the three ways a link restarts (a status block
saying down, and a transmit reset). The third, status blocks with a bad check
for 400 ns, is not covered, because the bench's link model can break at most
255 status blocks in one request.

Results
=======

``signoff run signoff/shuf.toml --only lock,design,bench,mutants,coverage``
on the merged RTL, six jobs:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        56 of 56 items passed, 435 s
            note: the runs took 68 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 488 s
    PASS  mutants      2 of 2 items passed, 1636 s

Coverage reaches 99.3% of lines and 98.9% of branches. The mutants are caught
27 of 30 over all modules and 14 of 20 in control logic, the second at the bar.
The survivors include four in the mended link logic::

    survivor 5 (all): rtl/shuf_port_rx_decode.v:188: 'link_up && payload[51:48] == session_epoch' stuck at 0
    survivor 91 (control): rtl/shuf_port_rx_credit.v:336: 'frozen || loss' stuck at 0 in 'frozen || loss || abort_now'
    survivor 93 (control): rtl/shuf_port_rx_credit.v:148: 'owed != 4'd0' inverted
    survivor 106 (control): rtl/shuf_port_rx_decode.v:589: 'record2_control != CONTROL_NONE' stuck at 0

The workload run gives 1000 rows in and 1000 through the final set per 1,000
core cycles. The twelve runs end at 6 to 40 us of simulated time. The
partition's loopback test (one link and two facing links), the four-state
reset run and lint pass on the same tree.

Three of those survivors were then answered by checks in existing runs, each
seen failing with its mutant built in:

- 5, in the filter run: the status blocks between link 5's ignored frame of
  the previous epoch and the next start block are forged to say aligned, so
  only that start block can insert the lost marker ("rule 4: distinct key that
  did not enter this stream").
- 93, in the filter run with ``+lose_two=5``: link 5 loses both marker frames
  in the back-to-back round and must resynchronise ("link 5 went down 2
  times").
- 91, in the backpressure run: link 6 takes every range with the outputs held,
  the frame that uses the last credit is aborted and no marker check follows,
  and the limit must hold for 400 status blocks ("link 6: limit moved from 765
  to 766 after an aborted frame with no marker check").

Run X5, the same sign-off groups on that bench (seven jobs), passes every
group with 28 of 30 and 16 of 20 mutants caught, the same coverage, and 64 s
of runs. Survivors 106 and 107 of the credit logic remain, and 7, 13, 94 and
100 outside the mended logic.

==========================  =============  =============
Figure                      Before (B7,    After (B8)
                            X4)
==========================  =============  =============
Bench runs passing          12 of 12       12 of 12
Bench items passing         56 of 56       56 of 56
Rows in / final per kcycle  1000 / 1000    1000 / 1000
Mutants, all / control      27 / 15 of     27 / 14 of
                            30 / 20        30 / 20
All runs, wall time         about 31 s     68 s
==========================  =============  =============

Not run on this RTL: gate simulation, equivalence and every layout check,
which wait for the next layout of each level.

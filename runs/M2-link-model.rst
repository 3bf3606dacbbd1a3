.. ----------------------------------------------------------------------------
.. M2-link-model.rst  Link protocol model runs
.. ----------------------------------------------------------------------------

==============================
M1 and M2: protocol models
==============================

The final-set model (M1) passed as the plan states the pipeline, and four
known-bad variants each gave an error trace. Its decisions (bypass only from
G6, youngest queue entry wins, compare against the queue as it stood at the
start of the cycle, full test counting the G6 push) went into the RTL and the
cases F1 to F4 of the bench's ``repeats`` run.

The link model (M2) found six faults in the protocol as first specified. Each
fix was added and the model run again.

=====  ==========================  ===========  ======  =============================
Case   Protocol                    States       Time    Result
=====  ==========================  ===========  ======  =============================
1      as first written            17,796,696   91 s    marker inserted after later rows
2      + start-block end count     39,042,873   213 s   buffer overflow after restart
4      + insertion while down      17,414,354   93 s    stale limit at bring-up
5      + limit restart at down     33,422,491   201 s   stale aligned block splits sessions
6      + handshake rule            37,519,569   201 s   blocks of two restart rounds split sessions
final  + epochs and echoes         34.6 M       221 s   pass (safety, 2 rows, 3 faults)
=====  ==========================  ===========  ======  =============================

The first trace, from the run ``link0``, reads in short: a frame holding an end
marker is aborted, the status block after it is lost, the next frame's row is
committed, and only the following status block shows the missing marker, so the
marker lands after a row of the next stream. The final protocol carries epochs
and echoes in status and start blocks, an end count in start blocks, a limit
that restarts at zero, and marker insertion while down. Each fix switched off
alone gives an error trace. Liveness is proven at 2 rows and 2 faults only.

The RTL then differed from the model in three places: a credit freeze after an
abort in place of one reserved row, a resynchronisation when a start block
cannot write every missing marker, and an 8-cycle delay before the limit jumps
to zero. Run M3 added all three to the model, together with a terminate block
read as data, two credit invariants and covers. It passes (6.5 M states with
liveness in 237 s, 19.8 M states for safety with 3 rows in 137 s), and each of
13 variants that breaks one rule gives an error trace, among them a commit
during a resynchronisation, the fault of review row R21. The three-fault
safety run no longer finishes within five minutes and was dropped, and a start
block that finds two markers missing is not reached with a buffer of 2 rows.

.. ----------------------------------------------------------------------------
.. B2-bench.rst  First bench runs on the full RTL
.. ----------------------------------------------------------------------------

=====================================
B1 and B2: first full-design benches
=====================================

B1 ran ``signoff run signoff/shuf.toml --only lock,design,bench`` on the first
full RTL (74 s). No run passed. Ten runs stopped at the first eviction::

    fail run/test=repeats: BENCH FAIL, after: ERROR 4786.0 ns output check: spill beat
    out of decision order

The RTL offered an eviction's spill beat in the same cycle as the distinct beat
of the key that evicted it, while the specification asked for a spill one
cycle after its distinct beat. The sentence covered only a key spilled in its
own decision (a full write queue), so the specification was corrected and the
scoreboard followed it. The eleventh run found status blocks with a nonzero
sequence number while the link was down::

    fail run/test=reset_full: BENCH FAIL, after: ERROR 10310.0 ns link 1: status block
    not up with nonzero limit or seq (payload 680101020000001e)

B2 ran the updated scoreboard on the RTL of the same day.

========================  ======  ========================================
Run                       Result  First failure
========================  ======  ========================================
workload                  fail    rows_final_per_kcycle 999, 1000 required
repeats                   pass
backpressure              pass
local                     pass
streams                   pass
reset_each                fail    status block with nonzero seq while down
reset_all                 fail    the same
reset_full                fail    the same
crc                       pass
ring                      fail    status block with nonzero seq while down
backpressure,seed=2       pass
========================  ======  ========================================

The eleven runs take 24.9 s one after another.

.. ----------------------------------------------------------------------------
.. P5-partition-signoff.rst  Partition sign-off, recorded
.. ----------------------------------------------------------------------------

===================================
P5: the partition's sign-off passes
===================================

The routed partition of run P4 was signed off again after four fixes, with
``signoff run signoff/shuf_port.toml -j 4 --record``. The run printed
``SIGNOFF PASS shuf_port``: 26 checks pass, and frozen, macros, antenna,
rebuilt, levels, goals, faults and record do not apply. Its figures stand in
``runs/signoff.csv``:

=====================  ============
Figure                 Value
=====================  ============
Setup slack, SS        +67.4 ps
Hold slack, worst      +1.6 ps
Power                  14.77 mW
Synthesised cells      34,434
Core area              9,601.8 um2
Cell area              5,859.4 um2
=====================  ============

Gate simulation stopped at 0 ns because the top's reset reaches each module
through a delivery chain with no reset of its own. From a random start
``rst_n`` can read high for the first cycles, or pulse low for fewer cycles
than a reset lasts, while the logic behind it still holds random values. The
RTL bench reproduced it with ``+verilator+rand+reset+2``. Every assertion in
the top's RTL now waits until ``rst_n`` has been low for 8 cycles (a reset
lasts at least 16); a count that only the assertions read keeps that, and
synthesis drops it. Broken copies of the RTL (the final-set tag taken one
stage early, bank results not gated, the credit limit sent in binary) each
still fired an assertion from a zero and from a random start.

The register check paired 263 registers wrongly: synthesis stores the
transmit FIFO's eight 128-bit words as two 512-bit words, so the netlist's
``rows[1][0:127]`` holds the RTL's ``rows[4]`` under ``rows[1]``'s name. That
row is listed as retimed, with the clock-gate trace that shows it. The unread
inputs ``rxq_free`` and ``scan_mode`` are allowed with reasons, and the
crossing entries now follow the RTL (status word behind a request and
acknowledge, the credit limit's synchroniser gated by ``link_up``).

The project's own checks ran on the routed partition with its SPEF (run K2):
``clock_tree`` passes (``core_clk`` 219.5 ps and 32.5 ps, lane clocks up to
166.2 and 17.2 ps, ``tx_clk`` 180.5 and 16.3 ps), and ``gray_bus`` passes at
SS (worst 339.0 ps from launch to first stage, 56.2 ps of spread) and FF
(201.8 and 27.5 ps).

Open: hold is +1.6 ps alone, and flat timing may read a few picoseconds
worse. The partition's own assertions have the same weakness as the top's
and trip from random starts once the partition runs as RTL, as in the top's
gate simulation; their fix changes the partition's flow inputs and waits for
the next partition run. The partition utilisation is still 61.3% against
58%.

.. ----------------------------------------------------------------------------
.. B9-credit-survivors.rst  Credit survivors 106 and 107 answered
.. ----------------------------------------------------------------------------

=========================================
B9: the two survivors of the credit logic
=========================================

Run X5 left two survivors in the receive credit logic, both drawn in the copy
of ``u_port5``::

    106 (control): rtl/shuf_port_rx_decode.v:589: 'record2_control != CONTROL_NONE' stuck at 0, in the logic of u_port5.u_rx.u_credit.later_rows
    107 (control): rtl/shuf_port_rx_credit.v:132: bit 1 of '{1'b0, ends_step_last} + level[2:0] + 3'd1' inverted as the condition of 'at_least[...]', in the logic of u_port5.u_rx.u_credit.after_last (Yosys's $bmux, pin S, bit 1 of 3)

Survivor 107 is now caught by a new test in the ``crc`` run. Survivor 106
changes no output in any state reached from reset, as argued below. The RTL is
unchanged.

Survivor 107
============

The loop over ``after_last`` is unrolled before the draw, and the mutated
multiplexer is that of level 3: in the mutated netlist its select is
``ends_step_last + 3 + 1``. Level 3 reads ``at_least[ends_step_last + 4]`` and
the mutant reads ``at_least[(ends_step_last + 4) ^ 2]``. ``after_last[3]`` is
used only as ``missing_two`` in a cycle whose ``ends_step`` is 2 or more, that
is a marker check in the cycle that commits a frame with two markers. A frame
from the own framer has at most one marker, so the frame is one whose start
block inserted a missing marker and which ends with its own. Two commits never
come in consecutive cycles, so ``ends_step_last`` is 0 there, and the real
logic reads a distance of at least 4 where the mutant reads at least 6.

A status check in that cycle cannot tell them apart, because the commit
makes ``status_free`` low and ``still_missing`` is then ``missing_one``. Only a
start block checked in the decoder step right after that frame's terminate
block can. With a distance of 4 or 5 (two or three markers still missing once
the two are counted) the real logic starts a resynchronisation, which discards
the start block's frame and writes the missing markers first. The mutant
inserts one marker and commits the frame ahead of the rest. With the own
framer as peer such a distance needs marker frames lost between two frames
that the receiver sees back to back.

The loopback model gained a peer that loses frames whole (``lose_req``). Of
four frames that each carry a lone end marker it drops the first, third and
fourth with all their blocks, replacing every block from the first start block
on by a copy of the status block ahead of it, and sends the second frame, in
its own pairs, just ahead of the decoder step of the fifth frame's start block.
The test ``run_decode_markers`` (alone as ``+test=decode_markers``, and at the
end of the ``crc`` run) sends four empty streams and one of 521 rows whose
first row goes to link 5. It checks that exactly the key rows of the fifth
frame are missing and never leave, that ``CRC_ERRORS`` counts that frame
alone on link 5, that ``LINK_ERROR`` shows link 5 alone, and that the link
stays up. The scoreboard's rules 4 and 5 run as always.

The first version of the test let the next frame of link 5 follow within
12 cycles. Its start block waited through the resynchronisation, the decoder
paused for 12 cycles, an early lane's deskew FIFO overflowed and the lane lost
lock, so link 5 went down with four aborted frames and five keys missing::

    ERROR 5240.0 ns 5 keys missing, 1 in the frame of the start block that resynchronises
    ERROR 5405.0 ns CRC_ERRORS 0x00400000, expected 0x00100000
    ERROR 5915.0 ns test decode_markers: link went down at a start block that resynchronises

This is the decoder stall of the README's known weaknesses, reached here for
the first time. The check in the ``crc`` run sends the next row for link 5
120 rows later. The first version stays in the bench as ``+test=decode_stall``
(the same task, unspaced), outside the sign-off command's twelve runs, and
fails on this RTL as above (Verilator ``-O1`` build, 1.7 s); it is a known
miss of the design, listed in the README.

Each check was run by hand (Verilator 5.046 with ``--timescale 1ns/1ps``,
``-O0`` C++), on the RTL and on a scratch copy with mutant 107 applied to
``u_port5``'s instance only:

=================================  ==============  =====================================================
Run                                RTL             Mutant 107
=================================  ==============  =====================================================
``+test=decode_markers``           BENCH PASS,     ``shuf_port_rx_credit.v:422`` assertion at 3489 ns
                                   6 us, 6.3 s
``+test=crc``                      BENCH PASS,     the same assertion at 22484 ns
                                   25 us, 24.4 s
=================================  ==============  =====================================================

The assertion is ``!(step && limit_distance[15])``: the advertised limit steps
while its target lies below it. Built again with
``--no-assert``, the mutant fails on the bench's own checks, in both runs::

    ERROR 4314.0 ns output check: key of a discarded frame on m_distinct (key 90972277da78f2cdb3b083fe3c575c)
    ERROR 4314.0 ns output check: rule 4: distinct key that did not enter this stream (key 90972277da78f2cdb3b083fe3c575c)
    ERROR 5275.0 ns CRC_ERRORS 0x00000000, expected 0x00100000

and in ``+test=crc`` the same three lines at 23306 and 24335 ns.

Survivor 106
============

``later_rows`` feeds only ``quiet`` in the credit stage, and ``quiet`` only
``resync_ready`` and ``status_free``. The term dropped is record 2's control,
and it matters only where neither is affected:

- ``status_free`` is read only with a status check (``check_up`` or
  ``check_down`` in record 3), through ``insert_status`` and ``can_insert``.
  Such a record holds a status block, which closes any open frame, and a
  start block after it in the same step either clears the check or is
  ignored, so the pair stage leaves the step with no frame open. Record 2 is
  the next step, and it can close a frame only after a start block of its own
  opened one (a start block followed by a status block is split into two
  steps). That start block sets ``record2_check_start``, so ``later_check`` is
  high and ``status_free`` low with or without the term.
- ``resync_ready`` needs ``resync`` high and ``resync_wait`` at 0.
  ``resync_wait`` is loaded with 4 in every cycle with ``resync`` low and
  counts down by one while it is high, so ``resync`` has been high for the four
  cycles before. Record 2 was decoded two cycles earlier, while ``resync`` was
  high, when the pair stage opens no frame and takes no start block, so it
  holds no control.

A reset clears the records together, which keeps both arguments. The
mutant is therefore equivalent in every state reached from reset or from
zeros. The sign-off command's proof, limited to about a minute, does not
reach the four-cycle depth, so 106 stays a survivor in its report.

Not run
=======

The sign-off command's mutants and coverage groups were not run on this
bench (too long for this change), so the mutant score in the README stays at
run X5's until the next such run. Gate simulation was not run. All twelve
bench runs were run by hand on the RTL:

The following table shows the twelve runs, three at a time on the ``-O0``
build, with the time each ended in simulation and its wall time. Every run
ends with BENCH PASS.

========================  =========  ======  ========================  =========  ======
Run                       Sim end    Wall    Run                       Sim end    Wall
========================  =========  ======  ========================  =========  ======
workload                  26 us      27.2 s  reset_all                 25 us      21.7 s
repeats                   6 us       5.4 s   reset_full                21 us      21.5 s
backpressure              31 us      27.4 s  crc                       25 us      33.8 s
local                     13 us      11.4 s  ring                      37 us      31.7 s
streams                   17 us      16.0 s  filter                    40 us      38.6 s
reset_each                37 us      31.4 s  filter +lose_two=5        40 us      43.5 s
========================  =========  ======  ========================  =========  ======

The ``crc`` run now ends at 25 us instead of 21 us. The wall times are about
five times those of the sign-off command's ``-O1`` build (68 s in all in run
B8). Lint was not run, since no RTL changed.

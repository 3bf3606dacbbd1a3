.. ----------------------------------------------------------------------------
.. T3-top-timing.rst  Top setup after placement, two rounds of RTL fixes
.. ----------------------------------------------------------------------------

=======================================
T3: top setup paths fixed in the RTL
=======================================

Run T2 missed setup by 348.8 ps at SS after placement. Three further
placements (T3A to T3C) used the flow scripts and the 150 x 54 um placeholder
abstract of T2, so that only the RTL changed between them. Timing was read at
SS with placement parasitics, ideal clocks and the functional constraints.

The first round found these causes:

- The end-marker flag at G2 fed the merge's requests, so one cycle held the
  marker decode, the round-robin priority, the wire to eight receive buffers
  about 250 um away, the read-pointer increment and the address enable.
- The final set's G4 bank register selected about 1,200 bits of queue entries
  and SRAM words through a buffer tree of eight levels before the compares.
- Nine 120-bit compares of the local set were ORed ahead of one register.
- ``m_spill_tready`` ran through the egress count adder and its room compare.

The marker now leaves the request, and a row granted in the marker's cycle is
dropped one cycle later, when the buffer rewinds. Each receive buffer takes the
grant into a register beside it and steps its read pointer in the next cycle.
The bank select became a gate in each bank, and the local-set hits are
registered in parts.

=====  ===============================  =========  ==========  =========  ================
Run    RTL                              WNS (ps)   TNS (ps)    Failing    Cells after synth
=====  ===============================  =========  ==========  =========  ================
T2     as landed before                 -348.8     -21,979     215        99,209
T3A    merge and receive buffers        -166.7     -2,725      134        99,511
T3B    + final-set select, local set    -156.8     -9,625      238        95,775
T3C    + egress room, late add count    -231.4     -4,882      148        96,067
=====  ===============================  =========  ==========  =========  ================

In T3C the worst group was the merge's ``nonzero`` flags (-231.4 ps, 7
endpoints). The placer put a source's count logic 100 to 200 um from the
arbiter, and the return leg of the grant loop cost about 260 ps. The G5 words
and compares followed (-113 to -43 ps), then the egress count and room flags
(-58 to -7 ps). The spread between T3B and T3C is mostly placement.

The second round took the counts out of the loop: each count takes its grant
one cycle late from the G0 register, and a flag beside the arbiter holds off a
source granted with its last row for one cycle. Each final-set bank now
compares its own SRAM words and queue with its own copy of the row before the
select. The egress holds two decisions in output slots, so the ready inputs
reach only the slot flags and the offer pointer. These changes were judged by
synthesising each module alone with ideal wires:

===========================================  ========  =========
Figure (module alone, ideal wires)           Before    After
===========================================  ========  =========
Egress registers reached from ``tready``     3,364     8
Egress worst arrival from ``tready``         845 ps    585 ps
Merge paths from the grant into the counts   yes       none
Final-set slack at ``g5_equal``              177 ps    296 ps
Final-set cells                              25,917    34,367
===========================================  ========  =========

The second round has not been placed with the top's new outline yet, so its
effect on placed timing is not measured. Its egress outputs now pass a 2:1
multiplexer after a register (164 ps more with ideal wires, against the 450 ps
output budget), which the next placed run must check. The top's synthesis of
this RTL gives 105,562 cells. Both rounds pass every bench run at one row per
cycle and the four-state reset simulation.

A flat timing run on the placed databases also showed the core reset delivery
failing its 800 ps crossing bound into the partitions' lane reset
synchronisers (-113.9 ps). Synthesis had merged the twelve equal delivery
chains into one that drove the whole strip. The chains are now kept apart.

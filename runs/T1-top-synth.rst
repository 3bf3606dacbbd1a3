.. ----------------------------------------------------------------------------
.. T1-top-synth.rst  Top synthesis and its cell count
.. ----------------------------------------------------------------------------

==================================
T1: top synthesis and its size
==================================

The top was synthesised with the eight partitions as black boxes. Two flow
faults came first. Yosys kept the RTL parameter on the black-boxed instances::

    ERROR: Module 'shuf_port' referenced in module 'shuf' in cell 'u_port7' does not
    have a parameter named 'DESKEW_DEPTH'.

so the partition's Liberty is given only to the timing steps. OpenSTA then
refused the parameter in the written netlist (``STA-0171 ... syntax error``),
so a canonicalize step removes it from the partition cells.

The synthesised top holds 99,209 cells (52,660 um2, of which 39,325 um2 are
the 28 SRAMs), with 27,213 flops and 199 clock gates. That is about five times
the plan's 20,000 cells and above the 60,000 that the specification's size of
40,000 allows a synthesised netlist. The flops were counted by register name.

=====================================  =======
Registers                              Flops
=====================================  =======
Transmit buffer skid rows (8 x 6)      6,144
Egress decisions (12)                  3,084
Final-set write queues (4 x 6)         3,048
Local merge queue (16 rows)            2,048
Receive write-stream stages            2,048
Transmit buffer forward data           2,048
Receive buffer write data              1,024
Local-set write queues (4 x 2)         1,016
=====================================  =======

Every 128-bit row held in flops costs a flop and, on ASAP7, a mux or a clock
gate, and the plan's estimate did not count the skid, the egress and the write
queues as 128-bit storage. The size stays open in ``signoff/pending``. The
candidates are a shorter transmit skid with the partition's FIFO taking the
round trip, an egress that holds one row for each decision, and a local merge
queue read by a short shift. None of them has been tried.

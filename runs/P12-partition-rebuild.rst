.. ----------------------------------------------------------------------------
.. P12-partition-rebuild.rst  Partition built on the bounded-hold RTL
.. ----------------------------------------------------------------------------

==============================================
P12: partition built on the bounded-hold RTL
==============================================

The partition was built from synthesis to its hand-off views on the RTL of run
U2 (``make port-views CORES=10``, 1 h 54 min from synthesis to the views).
Every stage ran with the settings of run P11.

Results by stage
================

The flow's own reports gave these figures.

===================  ================================================================
Stage                Result
===================  ================================================================
Synthesis            34,245 cells; 7,335 flops swapped to scan, 140 synchroniser
                     flops and ``writer_rst_n`` kept off the chains
Placement            52% (5,358 um2) after global placement
Clock tree           no setup miss at SS; 1,642 hold buffers; setup +37.4 ps,
                     hold +4.9 ps after the stage's repair
Global route         no overflow (M2 63.3%, M3 31.5%, M4 36.3%, M5 2.2% of
                     capacity), 234,899 um; 171 hold buffers in the stage's repair
Detailed route       0 violations after 7 iterations (11,625, 1,231, 734, 29, 11,
                     11, 0), 1 h 17 min on 10 threads, peak 15.4 GB
Hold ECO             570 cells swapped to RVT in three rounds; hold -0.8 to +6.0 ps,
                     setup 49.7 ps unchanged (the flow's estimate)
Final                36,058 cells, 5,826 um2, 57% of the core
===================  ================================================================

.. image:: images/P12-partition-final.png

*The routed partition (final stage).*

Checks on the routed partition
==============================

The scan shift simulation (``make scan-shift-final``) shifts all six chains
(302 s). The own checks on the partition alone (``make check-clocks-port
check-gray-port-SS check-gray-port-FF``) pass::

    core_clk          1    4245      0 core_clk           201.2    220 core_clk           28.5    100  ok
    rx_clk*           4    2264      0 rx_clk2            146.9    350 rx_clk0            17.7     80  ok
    tx_clk            1     981      0 tx_clk             166.0    350 tx_clk             23.0     80  ok
    clock_tree: passed

The 15 Gray and synchronised buses (68 bits) pass at both corners, at most
325.4 ps of delay and 40.9 ps of spread at SS, and 192.5 / 19.5 ps at FF.

Sign-off
========

The sign-off run on this build (``signoff run signoff/shuf_port.toml -j 5
--record``, 1 h 6 min beside the top's synthesis and placement) passed every
check and renewed ``runs/signoff.csv``, since the figures had moved from run
P11's::

    PASS  mutants      2 of 2 items passed, 3964 s
    SIGNOFF PASS shuf_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The table gives the main figures beside run P11's.

==================================  ==============  ==============
Figure                              P11             P12
==================================  ==============  ==============
Setup at SS                         +116.2 ps       +47.6 ps
Hold (worst corner)                 +5.1 ps         +6.0 ps
Cells after synthesis               34,471          34,512
Wire                                172,054 um      172,365 um
Power, workload at SS               14.92 mW        14.93 mW
Static drop                         0.21%           0.24%
DRC violations                      0               0
Gate simulation                     24 of 24        24 of 24
Mutants, all / control              90% / 75%       86.7% / 70%
Lines / branches                    98.6% / 97.8%   98.6% / 97.8%
==================================  ==============  ==============

The worst setup path runs from the input ``txq_valid`` into the transmit
queue's session count, away from the receive path that changed.

The partition's mutants are drawn in ``u_port0`` only, while the
resynchronisation tests of run U2 ran on link 5, so three control mutants of
the new logic survived: the hold debt's drain test (``debt != 0``) with bit 0
stuck at 0, the decoder's quiet window taking in the resynchronisation's first
cycle, and the first cycle's marker insert blocked. Each changes the outcome
only at the wait's boundary (three markers missing) or when the
resynchronising start block also ends an open frame, and the tests of run U2
make neither on link 0. The control score stands exactly at its limit of 70%.
The other seven survivors are those of run P11 (the transmit queue's reset
term, the alignment's any-marker input, two of the lanes' bad-header count,
the flushed-rows error term, the start block's ignored flag and the lost-rows
flag).

.. ----------------------------------------------------------------------------
.. runs.rst  Table of implementation and verification runs
.. ----------------------------------------------------------------------------

===================
Llanrwst-SHUF runs
===================

1 Implementation runs
=====================

The table lists every run that decided something. Slack is setup at the slow
corner (SS) with 5% derates, from placement parasitics and ideal clocks unless
the stage says otherwise. Hold is the worst at the fast corner (FF), before any
hold repair. DRC is not counted before routing.

==== =========  ==================  =========  =========  =========  ========  ===  =================================
Run  Level      Stage reached       WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC  Area
==== =========  ==================  =========  =========  =========  ========  ===  =================================
P1   shuf_port  detailed placement  -86.5      -180.8     -2.5       n/a       n/a  33,520 cells, 4,795 um2
P2   shuf_port  detailed placement  +164.8     0          -2.5       n/a       n/a  34,155 cells, 4,834 um2
P3   shuf_port  detailed placement  +171.1     0          -2.5       0.099     n/a  32,647 placed, 55.3% of 9,602 um2
T1   shuf       synthesis           not timed  not timed  n/a        n/a       n/a  99,209 cells, 52,660 um2
T2   shuf       detailed placement  -348.8     -21,979    -2.0       n/a       n/a  104,184 placed (placeholder partitions)
T3C  shuf       detailed placement  -231.4     -4,882     n/a        n/a       n/a  96,067 cells (placeholder partitions)
T4   shuf       clock tree, trunk   not valid  not valid  n/a        n/a       n/a  6:1 outline, early views
P4   shuf_port  routed, final       +71.6      0          +0.8       0         0    38,005 cells, 61.3% of 9,602 um2
T5   shuf       detailed placement  -451.2     -5,926     -13.7      n/a       n/a  144,192 placed, routed partition views
T5C  shuf       clock tree          -780       -10,400    -201       n/a       n/a  setup repair only, hold not repaired
T6   shuf       detailed placement  -392.8     -15,046    -13.2      n/a       n/a  144,182 placed, chain ports north
T6C  shuf       clock tree          -827.8     n/a        -256.9     n/a       n/a  setup repair only, not routed
T6G  shuf       global route        not read   not read   not read   0         n/a  T6C routed globally, 2.58 m of wire
T7   shuf       detailed placement  -154.0     -13,158    -13.9      n/a       n/a  RTL fixes; all misses in transmit buffers' reset
T7C  shuf       clock tree          -65.1      -3,678     -84.1      n/a       n/a  reworked tree, setup repair only
H1   shuf       hold repair on T7C  -65.1      -3,996     -22.9      n/a       n/a  21,302 hold buffers, 172,038 instances
T8   shuf       detailed placement  -94.0      -57,194    -14.1      n/a       n/a  reset copies; all misses in the egress
T9   shuf       detailed placement  +9.4       0          -14.2      n/a       n/a  egress end-marker flop; every path meets
P6   shuf_port  routed, final       +53.6      0          +4.5       0         0    34,375 cells synthesised, 57.1% of 10,302 um2
T10P shuf       global route        -2.3       n/a        -17.6      0         n/a  preview on the early placement, 5,133 hold buffers
T10C shuf       clock tree          +0.3       n/a        -23.3      n/a       n/a  P6 views, 20,605 hold buffers, pins 325.4 ps
P7   shuf_port  global route        +37.8      0          +5.0       0         n/a  clock gates sized to ICGx4 before the tree
P8   shuf_port  global route        n/a        n/a        +12.0      n/a       n/a  12 ps hold margin, 58.6% at global route, stopped
T11  shuf       global route        -445.6     n/a        -312.6     0         n/a  T10C into global route; stopped in hold repair
P9   shuf_port  routed, final       +67.8      0          +6.0       0         0    hold ECO by Vt swap, 56.4% of 10,302 um2
T12C shuf       clock tree          +6.8       n/a        -39.2      n/a       n/a  P9 views, 14,400 hold buffers, pins 325.5 ps
T12G shuf       global route        -315.8     -91,018    -127.6     0         n/a  trunk on M6; 25 extra iterations; not repaired
T13C shuf       clock tree          +2.8       n/a        +0.2       n/a       n/a  chains by clock leaf, 3,633 hold buffers
T13G shuf       global route        -158.1     -54,691    -63.5      1,159     n/a  probe of T13C, resistance-aware, 3 iterations
T14C shuf       clock tree          -253.8     -254       +4.7       n/a       n/a  channels held to 20%; scan_out[49] wire only
T14G shuf       global route        -358.5     -209,906   n/r        567       n/a  probe of T14C, 3 iterations, M6 at 25%
T14H shuf       global route        -292.0     -116,537   -42.4      83        n/a  probe of T14C, 3 iterations, M6 at full capacity
T15C shuf       clock tree          -7.2       -7         +4.7       n/a       n/a  chain ends at their ports; one partition pin short
T15G shuf       global route        -30.5      -329       -24.3      0         n/a  T15C, 10 of 30 extra iterations, 49 min, not repaired
T16A shuf       global route        -30.5      n/a        -24.3      0         n/a  T15G's settings with the repair hook; stopped in hold repair
T16B shuf       global route        -36.8      n/a        -24.8      0         n/a  M2 0.50, M3 0.35; 23% less M2; stopped in hold repair
T16C shuf       global route        +0.6       0          +2.5       0         n/a  after the stage's repair (999 hold buffers); pins 290 ps
T16R shuf       detailed route      n/a        n/a        n/a        0         n/a  61,634 violations after the first iteration; stopped
T17  shuf       detailed route      -42.1      -1,343     -15.3      0         0    T16C routed to its end, 9 iterations, 4 h 45 min
T18  shuf       ECO route           -7.2       -8.0       -38.5      0         1    T17 after sizing, 49 hold buffers, 8 SRAM clocks moved
T19  shuf       final, GDS          -7.2       -8.0       -38.5      0         n/r  T18's database; sign-off checks in groups, see record
P10  shuf_port  global route        +78.7      0          +4.8       0         n/a  RTL of B8, 34,471 cells, 52.0% placed; route not ended
P11  shuf_port  routed, final       +116.2     0          +5.1       0         0    P10 routed, hold ECO by Vt swap, 56.5% of 10,302 um2
T20  shuf       global route        +1.1       0          +1.6       0         n/a  RTL of B8, P11 views, tap delays limited; after repair
P12  shuf_port  routed, final       +47.6      0          +6.0       0         0    RTL of U2, hold ECO by Vt swap, 36,058 cells, 57%
T21  shuf       global route        -17.4      n/a        -26.6      0         n/a  RTL of U2, P12 views; before repair, repair stopped
P13  shuf_port  routed, hold ECO    +79.3      0          +6.0       0         0    RTL of U3, 35,103 synth cells; FF slew fails sign-off
T22  shuf       clock tree          -3.9       n/a        -1.1       n/a       n/a  RTL of U3, P13's first views; global route stopped
==== =========  ==================  =========  =========  =========  ========  ===  =================================

P1 and P2 ran on one copy of the RTL. P3 ran on the RTL of the commit that
added the partition's epochs and loopback test. The worst slack of P2 and P3 is
on ``core_clk``. The lane clocks have more than 575 ps and ``tx_clk`` more than
380 ps in every run. P6's hold is at the tree stage, and its setup is the
final stage's report, with extracted parasitics. T10P and T10C are the tree
stage's own estimates after repair. P9's hold is after its ECO, on extracted
parasitics, and T11's figures are global-route estimates before repair. T12C's figures are the tree stage's own estimate after repair; T12G's are global-route estimates before repair, from a route of T12C with three congestion iterations. T13C's figures are the tree stage's own estimate after repair, on T12's placement; T13G's are global-route estimates from a probe of T13C with three congestion iterations and overflow left, before repair. T14C's figures are the tree stage's own estimate after repair; its worst register endpoint has +0.87 ps, and the worst figure is the scan_out[49] port wire. T14G and T14H are probes of T14C with three congestion iterations and overflow left, before repair; T14H's hold is on global-route parasitics. T15C's figures are the tree stage's own estimate after repair. T15G's are the flow's global route (no overflow) read with global-route parasitics in a scratch session, before any repair (the flow repairs nothing at global route). T16A and T16B's figures are the hook's own reading before repair; T16C's are after the global route stage's repair, read with global-route parasitics in a scratch session (every endpoint met at SS and FF; partition pins 289.2 to 290.6 ps). T16R's DRC column holds no count, since no violation report was written; its first iteration's own count is in the stage column. T17's DRC is the detailed router's own count after its last iteration, and its slack is read with extracted parasitics before the ECO stage. T18's DRC is the ECO route's own count, and its slack and hold are read with extracted parasitics of the routed ECO database in a scratch session, after hold repair. T19's slack and hold are the sign-off slack check's on the final database (setup at SS, hold at FF); its DRC column is not read (the sign-off routing check did not run to its end). P10's figures are the global route stage's own report after its repair. P11's and P12's figures are their sign-off runs' (setup at SS, hold at FF, after the hold ECO). T20's are the global route stage's own reading after its repair, and T21's its reading before repair. P13's are the hold ECO's own reading with extracted parasitics, before its sign-off run, which failed on slew at FF. T22's are the tree stage's own estimate after repair. T5's worst figure is a reset delivery wire; its worst
``core_clk`` register endpoint has +48.6 ps. T5C's slack is with propagated
clocks from the tree's estimate. T7's failing endpoints all lie in the
transmit buffers, behind one shared reset copy; outside them the worst is
+2.6 ps. T7C's figures are the tree stage's own estimate, hold not repaired.

2 Verification runs
===================

===  ===========================  ==================================================
Run  What                         Result
===  ===========================  ==================================================
M1   final-set pipeline model     pass, 5 configurations, up to 102,060 states
M2   link protocol model          6 counterexamples against the first protocol,
                                  pass after the fixes (up to 34.6 M states)
M3   link model with the RTL's    pass (19.8 M states), 13 of 13 bad variants
     freeze, resync and jump      give a trace
U1   partition loopback           failed at 6 words of skew, passes 12 after the fix
B1   bench on the first full RTL  0 of 11 runs pass
B2   bench after the output rule  6 of 11 pass, sustained rate 1000 in, 999 final
B3   signoff bench after fixes    55 of 55 items pass, 1000 in and 1000 final
X1   mutants on the B3 bench      20 of 30 and 11 of 20 control caught
X2   mutants with the filter run  25 of 30 and 11 of 20 control caught
B4   bench with the filter runs   11 of 12 runs pass, filter with two lost markers fails
B5   bench after the resync fix   12 of 12 runs pass, 56 of 56 items, 1000 in and 1000 final
X3   mutants, forged blocks and   26 of 30 and 15 of 20 control caught (pass)
     a shifted peer stream
K1   own checks on placed         Gray buses, SLVT and outline pass; flat
     databases                    timing fails (-348.8 ps, hold -18.7 ps)
C1   signoff coverage, both       3 of 3 items pass at each level
P5   partition sign-off,          SIGNOFF PASS, 26 checks, recorded
     routed P4 database
K2   own checks on the routed     clock trees and Gray buses pass at SS and FF
     partition
C2   signoff coverage, top,       99.3% of lines, 98.8% of branches (pass),
     one thread                   565 s
S1   scan shift on P3             6 of 6 chains shift at their traced lengths
Z1   four-state reset run         no unknown control output, 1.96 us
B6   bench after the final-set,   56 of 56 items pass, 1000 in and 1000 final
     merge, reset and egress
     changes
X4   mutants and coverage on the  27 of 30 caught (2 proved equivalent, 1 set
     RTL of B6                    aside), 15 of 20 control; 99.3% of lines,
                                  98.8% of branches (pass)
B7   bench after the partition's  56 of 56 items pass, 1000 in and 1000 final
     checks wait for reset
K3   own checks on P6             partition utilisation 57.1% (pass), core_clk
                                  insertion 225.6 ps against 220 (fail)
P6S  partition sign-off on P6     26 checks pass; record fails on P4's areas,
                                  figures rewritten from the run
S2   scan shift of the chains,    partition 6 of 6 (P7 placed, P6 routed); top 51
     top and partition            of 51 on the placed top and after its tree (T10C)
K4   own checks on P9             core_clk 199.7 ps, skew 28.4 ps, utilisation
                                  56.4%, SLVT 17.1% (all pass)
P9S  partition sign-off on P9     SIGNOFF PASS, 26 checks pass; setup +67.4 ps,
                                  hold +6.0 ps, 14.82 mW, figures recorded
S3   scan shift on T13C's tree    51 of 51 chains shift with the top's chains
     (chains by clock leaf)       stitched leaf by leaf (5,967 s)
S4   scan shift on T15C's tree    51 of 51 chains shift with the top's chains
     (chain ends at their ports)  ordered from port to port (6,214 s)
E1   sign-off netlist checks on   8 SRAM clock pins on gated leaves (equiv);
     T16C's global route          with them moved, equiv, rtl and crossings pass
P9R  partition sign-off on P9     SIGNOFF PASS, 26 checks, figures unchanged
     with the Gray check's fix
G1   top gate simulation on T19   all runs stop at 0 ns on a partition's Gray
                                  check; 24 of 24 pass once it waits for reset
S5   scan shift on the routed     51 of 51 chains shift (5,769 s)
     top (T19)
K5   own checks on the routed     flat SS: core_clk setup -88.7 ps (38
     top (T19)                    endpoints); core_clk 585.6 / 129.2 ps (skew
                                  fails); rx and tx trees pass
S6   scan swap with reset         partition: writer_rst_n kept off the chains;
     drivers kept off the chains  top: 24 delivery stages kept; floorplan check
                                  fails on writer_rst_n swapped back
B8   bench after the link and     56 of 56 items, 1000 in and 1000 final; each
     register mends               new test failed before its mend; 68 s of runs
G2   partition gate simulation    24 of 24 items, synthesised and clock-tree
     on P10                       netlists of the RTL of B8
X5   mutants after checks for     28 of 30 and 16 of 20 caught; 99.3% of lines,
     B8's survivors               98.9% of branches; 64 s of runs
B9   bench check for survivor     107 fails the crc run, RTL passes 12 of 12 runs;
     107, survivor 106 argued     a resynchronisation pause took link 5 down in
     equivalent                   the test's first version
B10  sign-off bench groups on     56 of 56 items, 1000 in and 1000 final; mutants
     B9's bench                   28 of 30 and 17 of 20; 99.3% of lines, 98.9% of
                                  branches; 61 s of runs
P11  partition sign-off on P11    SIGNOFF PASS, 26 checks, recorded; setup +116.2 ps,
                                  hold +5.1 ps, drc 0, gatesim 24 of 24
S7   scan shift on the routed     6 of 6 chains shift (256 s)
     partition (P11)
K6   own checks on P11 alone      core_clk 199.6 / 27.5 ps, rx 142.8 / 8.2 ps, tx
                                  162.6 / 23.6 ps; Gray buses pass at SS and FF
U2   decoder holds bounded,       before: holds of 9 to 11 cycles drop words on 7
     unspaced and bounded marker  of 7 seeds, crc fails; after: waits of 1 and 4
     loss at 8 words of skew      cycles, no word dropped, 14 runs pass
M4   link model with a rule that  state counts unchanged (6,544,990 and
     lets the held start block    19,754,040), cover not hit; rule not kept
     go
B11  sign-off bench groups with   56 of 56 items, 1000 in and 1000 final; mutants
     the bounded-hold tests       28 of 30 and 17 of 20 (a new control survivor:
                                  port 2's start-block marker check stuck at 0);
                                  99.3% of lines, 98.9% of branches; 66 s of runs
B12  start-block marker check on  decode_start and crc fail with the check held at
     every link                   0 in any one port; RTL passes 12 of 12 runs
P12  partition sign-off on P12    SIGNOFF PASS, 26 checks, recorded; setup +47.6 ps,
                                  hold +6.0 ps, drc 0, gatesim 24 of 24, mutants
                                  86.7% / 70%
S8   scan shift on the routed     6 of 6 chains shift (302 s)
     partition (P12)
K7   own checks on P12 alone      core_clk 201.2 / 28.5 ps, rx 146.9 / 17.7 ps, tx
                                  166.0 / 23.0 ps; Gray buses pass at SS and FF
B13  resynchronisation cases on   decode_open and crc fail with decoder_quiet in the
     link 0                       first cycle; the debt and first-insert survivors
                                  survive; RTL passes 12 of 12 runs
B14  sign-off bench groups on     56 of 56 items, 1000 in and 1000 final; mutants
     B13's bench                  28 of 30 and 18 of 20; 99.3% of lines, 98.9% of
                                  branches; 77 s of runs
U3   decoder steps at any block,  before: link 0 restarts 1 to 4 times and keys are
     packed frames of one to 16   lost on every seed; after: no word dropped, 12
     rows at 8 words of skew      runs pass
B15  packed frames on link 0      the local run fails on the RTL before U3 (73 of
                                  3,000 keys missing) and passes on U3's
B16  partition survivors on       7 of 9 hand-made mutants caught by the repeats
     link 0                       run; 2 not reachable at the ports
P13  partition sign-off on P13,   electrical fails (slew at FF, 28 pins, 331.5 ps);
     stopped                      12 other checks pass, the rest not run
B18  sign-off bench groups on     56 of 56 items; mutants 27 of 30 and 17 of 20;
     B16's bench                  coverage not judged: the crc run's marker case
                                  is not constructed in the coverage build
===  ===========================  ==================================================

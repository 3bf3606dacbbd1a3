# Llanrwst-SHUF

Llanrwst-SHUF is the DISTINCT shuffle stage of a query-offload NIC for a pod of
nine directly cabled database nodes. Rows of 128 bits (a 120-bit key and flags)
arrive from the query engine at one row per core cycle. A local set drops
repeats, a range router sends each survivor to the node that owns its key over
one of eight four-lane links or to the local merge input, and a nine-way merge
feeds a final set of 2,048 keys. Keys that the final set misses leave on the
distinct stream, and keys that it evicts leave on the spill stream for the
host's residual pass. The block is implemented in ASAP7 at a 1.0 GHz core clock
as eight hardened port partitions (`shuf_port`, one link each) in a row along
the north edge of the top level (`shuf`), which holds the row pipelines and all
28 SRAMs.

![Placed port partition](doc/images/shuf_port_place.png)

*Port partition `shuf_port` after global and detailed placement (run P3),
187 x 54 um, north pins lane by lane.*

**Status: not signed off.** The partition's RTL changed after the top's last
layout, and each change has a bench test that failed before it (runs B8, U2
and U3):

- The frame decoder's steps begin at any block of a stripe, so a peer that
  sends frames back to back with each start block second in its step no
  longer costs it a cycle every four blocks (interface specification 5.4 and
  5.5).
- The frame decoder's holds are bounded by a hold debt (interface
  specification 5.5), and a resynchronisation writes its missing markers
  without stopping the lanes, so an early lane's deskew FIFO no longer
  overflows at the largest skew (5.9).
- The receive credit stays at the buffer's room across a link restart, and a
  receive reset during a frame no longer leaves rows of credit unreturned.
- The frame decoder never lets a frame's commit or abort meet a row write, and
  checks every status block of a step.
- Every status block carries the state, limit and seq of its own epoch, and no
  block leaves before the status word is loaded.
- A hunting lane slips within a whole block step, and a lane that waits at a
  marker gives it up before its deskew FIFO can fill.
- A register access cut by a core reset is answered 0x02, or 0x01 with its
  true effect.

The scan flow keeps the flops that drive an asynchronous reset off the chains,
which the partition's floorplan check holds (run S6).

The partition has been built again from synthesis on this RTL (run P13). Its
first sign-off run failed on slew at FF (28 pins of one net, 331.5 ps against
320 ps) and was stopped, so the partition figures below are still those of run
P12 on the RTL before run U3. The partition's ECO stage now also buffers the
nets over the slew limit at either corner and routes them again, but that
route had not ended when the session's runs were stopped (441 violations after
its second iteration), so the views in use are P13's first ones.
The top has been synthesised on this RTL, placed and given its clock tree with
P13's first views (run T22); its global route was stopped at the end of the
session. Its detailed route, ECO rounds, final stage and sign-off have not run
on this RTL, so the top's routed figures below are those of run T19 on an
earlier RTL, whose open items stand in `signoff/pending`. Of the top's flow
changes after run T19, runs T20 to T22 carried those up to the clock tree or
global route: SRAM clock pins off gated leaves, the trunk's supplies tied
before it is marked dont_touch, and column delays at the trunk's taps that stop
before a column's latest group passes the target. The ECO stage's changes
(slew and capacitance repair first, a second round, the trunk's wide-rule nets
held fixed through the ECO's route) and the buffer at each top chain's
scan_out port have not run on the top. Every ECO is a scripted stage of the
flow and runs again on each layout, so no ECO script or metal change of an
earlier layout stands outside it. The record of each layout is in `runs/`, and
the figures are those of the runs named, on the main branch as of the commit
that adds this text.

## Targets and measured results

Each figure names the run that gave it (records in `runs/`). Figures that rest
on the SRAM's typical-only model are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, rows in per 1,000 core cycles, over 20,000 core cycles from 2,000 cycles after every link is up, rounded to the nearest integer | 1000 | 1000 | B14 |
| Sustained rate, rows through the final set per 1,000 core cycles, over the same window and rounded the same way | 1000 | 1000 | B14 |
| Bench runs (Verilator, RTL) | all pass | 12 of 12, 56 of 56 items on the bench before run B17's change (sign-off bench group); on the current bench the twelve runs pass in a plain build and its `crc` run in a line-coverage build, run directly (seed 1), not through the sign-off command | B18, B17 |
| Mutants caught, all / control | 85% / 70% | 90% / 85% (27 of 30, 17 of 20) at the top on the current RTL, on the bench before run B17's change; the partition's sign-off has not drawn them on the current RTL (86.7% / 70% on the RTL and bench before run U3) | B18, P12 |
| Coverage, lines and branches | 90% | not measured on the current RTL: the coverage build's `crc` run failed on the bench's own marker-loss construction (run B18), which run B17 changes; 99.3% and 98.9% on the RTL before run U3 | B18, B14 |
| Setup at SS with OCV, partition, routed (sign-off) | >= 0 ps | +47.6 ps | P12 |
| Hold, partition, routed (sign-off, worst corner) | >= 0 ps | +6.0 ps (after the hold ECO, which took the flow's reading from -0.8 ps) | P12 |
| Partition sign-off (`signoff run`, every check) | SIGNOFF PASS | SIGNOFF PASS, 26 checks pass (drc, lvs, equiv, gatesim 24 of 24, rtl, mutants and bench among them), figures recorded | P12 |
| Top gate simulation (sign-off gatesim, synthesised and final netlists) | every run | 24 of 24 runs pass with the Gray check waiting for its reset; all stopped at 0 ns before | T19 |
| core_clk setup at SS, top, placed | >= -50 ps (placed) | +9.4 ps worst, TNS 0, every path (the merge's grant into a receive buffer's SRAM enable); -154.0 ps in T7, all in the transmit buffers' reset, since fixed | T9, T7 |
| Top setup / hold, routed (estimate) | >= 0 ps | -7.2 / -38.5 ps (2 and 197 endpoints), sign-off slack check on the final database, hold worst at bank 0's SRAM write data (open); -42.1 / -15.3 ps before the ECO stage; +0.58 / +2.45 ps at global route after that stage's repair | T19, T17, T16C |
| core_clk insertion / skew, partition alone | 220 / 100 ps | 201.2 / 28.5 ps routed, at SS | K7 |
| core_clk insertion / skew through the hierarchy | 600 / 100 ps | 585.6 / 129.2 ps flat at SS on the routed top with the partition's netlist and SPEF (skew open, sinks not yet traced) | T19 |
| core_clk to a partition pin (plan) | 300 ps | 289.2 to 290.6 ps at SS with global-route parasitics (not routed in detail); 325.2 ps by the tree stage's own trunk model | T16C, T15C |
| rx_clk and tx_clk insertion / skew | 350 / 80 ps | rx 146.9 / 17.7 ps, tx 166.0 / 23.0 ps, routed partition at SS | K7 |
| Gray and synchronised buses, launch to first stage / spread | 800 / 200 ps | 701.8 / 53.9 ps at SS and 492.3 / 26.2 ps at FF, flat on the routed top with an earlier partition's netlist; 325.4 / 40.9 ps at SS and 192.5 / 19.5 ps at FF on the routed partition alone | T19, K7 |
| SLVT share of cells | <= 25% | 17.1% partition, 3.7% top, 13.1% over the hierarchy, routed | T19 |
| Partition utilisation (final layout) | 58% | 56.6% routed (5,826 of 10,302 um2), 206-row core | P12 |
| Static IR drop, partition | 0.5% | 0.24% | P12 |
| Top outline aspect | 6:1 | 6.000 (1,600.56 x 266.76 um), routed | T19 |
| Channels between partitions | <= 12 um | 9.04 um, routed | T19 |
| Routing layers | partition M5, top M7 | partition M5, checked at placement | P3 |
| Top detailed route | no violation | none after 9 iterations (4 h 45 min, 14 threads); after the ECO stage's route one M5 spacing violation on the core_clk trunk, and one trunk net open in the GDS by the sign-off LVS check (open); sign-off DRC not ended | T17, T18, T19 |
| Static IR drop, top | 1.5% | not counted by the sign-off check: the trunk's 73 buffers have no supply net (open); 0.73% by the flow's own report | T19 |
| Scan chains shift, partition and top | every chain | top 51 of 51 on the routed top, through an earlier partition's netlist; partition 6 of 6 on the routed partition | T19, S8 |
| No unknown control output after reset (Icarus) | none | none | Z1 |
| Partition cells (plan 26,000; the specification's size 52,000) | | 35,103 after synthesis on the current RTL; 34,512 after synthesis and 36,058 placed on the RTL before run U3 | P13, P12 |
| Top's own cells (plan 20,000; the specification's size 40,000, 60,000 after synthesis) | 60,000 | 105,562 after synthesis (open) | T3 |

The SRAM timing in every figure rests on the kit's typical-only model with a
10% derate, so those figures are estimates.

## Known weaknesses

These were found by tests or by reasoning and are not mended or not covered.

- The bound on the decoder's holds (interface specification 5.5) rests on the
  room that the bench found in an early lane's deskew FIFO at 8 words of skew:
  the writer's level peaked at 11 of 16 words outside any hold, and a stall of
  7 cycles overflowed it (runs U2 and B9). No proof covers it.
- The bench cannot see the decoder's wait. With two markers missing, the start
  block in the `crc` run waits one cycle; a one-cycle shift in stripe timing
  would let it through with no wait, and the run would still pass. The link
  model never reaches a start block that waits for a resynchronisation (run
  M4), so only the bench covers the wait and its bound.
- The partition's sign-off has not run its mutants on the current RTL and
  bench. Hand-made copies of the nine control and data survivors of run P12
  show seven caught by the `repeats` run (run B16), among them the hold debt's
  drain and the first-cycle marker insert; two cannot be reached at the ports
  (an error-register clear in the few cycles between a link going down and its
  flush, and a transmit reset lost only while its reader is still in reset).
  At the top, the draw on the current RTL (run B18) left 3 and 3 survivors,
  among them a deskew guard constant in port 3 and the start-block marker
  check in port 2 inverted; both levels' thresholds were met there.
- The packed-frame test (run B15) cannot see the decoder's steps: its count of
  start blocks first and second in their steps comes from the link model's
  reading of interface specification 5.5. Only link 0 packs frames, and no
  test measures the half cycle that 5.5 states for each odd run of status
  blocks.
- The `crc` run ends at 41 us of its 50 us watchdog. Its marker-loss cases
  run again when an alignment marker spoils them, but the spoil flag is read
  once the next frame's keys are taken, so a marker that comes later is missed
  and the round is judged as clean (run B17).
- The test of a link restart with a full receive buffer covers two of the
  three ways a link restarts. Status blocks with a bad check for 400 ns are not
  covered, because the bench's link model breaks at most 255 status blocks in
  one request.
- Whether a register write cut by the falling edge of `core_rst_n` was applied
  cannot be seen at the ports, because the reset clears the register either
  way. The bench checks the answer and the register's reset value.
- The bench cannot see a lane's slip count. The relock test checks that the
  link aligns at the first marker after clean blocks start, which needs every
  lane locked within the 511 blocks before it.
- The receive credit's return of rows that a receive reset catches in the
  decoder rests on the decoder's fixed two-cycle record delay. An assertion
  fails on any row write without an accept two cycles before.
- Two mutants of the mended credit logic survived the bench in run X5. One
  bit of the marker-count comparison is now caught by the `crc` run (run
  B9). The other, the decoder's control flag two records back stuck at 0 in
  the credit's count of later rows, changes no output from any state reached
  after reset (argument in run B9), but the sign-off command's proof does not
  settle it, so it stayed a survivor (run B10). The draws on the current RTL
  (runs B11 and B14) do not pick it.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Tcl and Python 3. `make model` also needs `rumur`
(Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | The test command: reference-model self-test, partition loopback test, four-state reset simulation, then side by side `signoff run --only lock,design,bench,mutants,coverage` on the top, the partition through placement with its floorplan check, scan shift and early constraint check, and the top's synthesis with its early constraint check |
| `make model` | Murphi models of the link protocol and the final-set pipeline (outside CI, about 11 minutes on two threads) |
| `make port-place`, `make port-cts`, `make port-route`, `make port-eco`, `make port-final` | Partition stages, each saved under `build/shuf_port` and run again only when its inputs' content changes; `port-eco` is the hold ECO by Vt swap on the routed database |
| `make top-place`, `make top-cts`, `make top-route`, `make top-eco`, `make top-eco2`, `make top-final` | Top stages, saved under `build/shuf` in the same way; `top-eco` swaps Vt as `port-eco` does, then moves SRAM clock pins off gated clock leaves, repairs slew and capacitance, sizes and buffers paths that miss setup, gives hold buffers to the endpoints still short, and routes the nets that it touched again in a session of its own (`make top-eco-route`), with the nets of pins that a kept wire meets on a router window's edge cleared first, and once more for each further pin on which the route stops (DRT-1231); `top-eco2` runs the same steps again on the first round's routed database, and `top-final` starts from it |
| `make port-views`, `make port-views-early` | Partition hand-off views (GDS, LEF, netlist, SPEF, SDC, and Liberty for SS, TT and FF, each corner in a session of its own) from the routed partition, or early views from the placed one |
| `make checks`, `make check-fails` | The project's own checks (flat timing, Gray buses, clock insertion and skew, SLVT share, outline) and the tests that show each fails on a bad input |
| `make signoff` | Both levels from the committed files to GDS, `signoff run` on each, then the own checks, the scan shift on the routed partition and on the routed top, and the four-state run; it fails if any step fails |
| `make scan-shift`, `make scan-shift-final`, `make scan-shift-top`, `make xcheck`, `make unit` | Scan shift simulation (placed and routed partition, routed top), four-state reset simulation, partition loopback test |
| `make cases` | Rewrites the bench's case files from the reference model |

`.ci/run` checks the tools and runs `make ci`. `build/` is a work folder and is never committed. `make signoff` has not yet run to its end. On the routed top the sign-off command needs the machine to itself: its process reached 28.6 to 31.9 GB while it wrote the DRC windows (run T19), and its DRC check runs the deck on 870 windows, about five hours on six jobs.

## Documents

- `doc/plan.rst`: the design plan, with the cycle budgets, link rate, credits,
  deskew margin, floorplan, clocking and the protocol models.
- `doc/interface.rst`: ports, row format, output rules, link format and
  protocol, register ring and registers, resets.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the runs table and a record of each run that decided something.

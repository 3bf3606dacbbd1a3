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

**Status: not signed off.** The RTL of both levels and its testbench are in.
All twelve bench runs pass, with one row per core cycle in and through the
final set, and the mutant and coverage checks pass. The port partition is
routed to GDS at 56.4% utilisation (run P9), with its clock gates sized up
before the tree (core_clk 199.7 ps against 220 ps) and a hold ECO on the
routed database that swaps cells on short paths to RVT, so that every
endpoint keeps 6 ps of hold for flat timing at the top. Its sign-off run ends in SIGNOFF PASS with 26 checks passing, +67.4 ps of setup and +6.0 ps of hold (run P9S). The top is
placed at 6:1. On the earlier partition's views, its global route had read
-445.6 ps setup and -312.6 ps hold at partition pins (run T11), since the
router laid the core_clk trunk on M2 at default width; with the trunk's
clock nets held to M5 to M7 at its wide rule, its horizontal runs lie on M6
and the partition pins read 265 to 309 ps in a global route of T10C's tree (run T12). The top
was placed again on P9's views, with its tree (+6.8 ps setup, -39.2 ps hold
after 14,400 hold buffers, run T12C) and a global route with no overflow
after 25 extra iterations (run T12G). Its worst paths at global route were
traced net by net (run T13): logic, and with it whole clock-gated groups,
spread over several SRAM pair channels, so that data and clock nets cross
the SRAM row, which blocks M1 to M4, and hold buffers of scan hops sat on
functional nets. With the scan chains stitched again by clock leaf after the
tree, the tree's hold repair needs 3,633 buffers instead of 14,400 and ends
at +0.2 ps (+2.8 ps setup, run T13C), all 51 chains still shift (run S3), and
a probe route of that tree reads -158.1 ps setup and -63.5 ps hold before
repair (run T13G; T12's read -315.8 and -127.6 ps). Placed again with each
SRAM pair channel held to 20% by a soft blockage, the centre channels hold 4
to 6% instead of 21 to 43%, and after the tree every register path meets
(+0.87 ps worst), hold is +4.7 ps, and the one miss is chain 49's wire to its
scan_out port (-253.8 ps, run T14C). With each top chain now ordered from the
leaf nearest its scan_in port to the leaf nearest its scan_out port, that miss
is gone: -7.2 ps at one partition pin and +4.7 ps hold after the tree (run
T15C), and all 51 chains shift (run S4). The SRAM row leaves M6 as the only
horizontal layer over it, and at the platform's 25% adjustment M6 there was
full, so the global router took nets round the row on M2 and M3; with M6 at
full capacity the flow's global route of T15C has no overflow after 10
iterations and reads -30.5 ps setup (25 endpoints) and -24.3 ps hold (about
380 endpoints) before any repair (run T15G). Its detailed route was stopped
by the machine's memory at 80% of the first iteration (44,496 violations
open, 1 h 31 min), when a scratch test ran beside it (run T15R); run again
alone, the first iteration ended with 70,392 violations after 1 h 22 min,
which points to four to five hours for the whole detailed route. The top's global route stage now
repairs setup and hold itself (`flow/common/grt_repair.tcl`, hold in rounds
of one pass per short endpoint), and the global router gets less capacity on
M2 and M3, which took 23% of M2's demand up to M4 and M5. From T15C's tree
it routes with no overflow and, read with global-route parasitics, meets
every endpoint at SS and FF (+0.58 ps setup, +2.45 ps hold, 999 hold
buffers) with the partition pins at 289.2 to 290.6 ps (run T16C). Its
detailed route ends with no violation after nine iterations, in 4 h 45 min on
fourteen threads at a peak of 39.9 GB (run T17). The first three iterations
take 3 h 50 min, and three quarters of what they leave lies in the dense
logic between the south pins and the final set's SRAMs. The sign-off
equivalence check on the global-route netlist found 8 SRAM clock pins that
the tree stage had joined to clock leaves under a gate; the ECO stage now
moves them to ungated leaves before its hold repair, and on a copy with them
moved the equivalence, RTL and crossing checks pass (run E1). The tree stage
still picks such leaves until the tree is built again. Routed, the top misses
setup by 42.1 ps on 64 endpoints (the final set's sweep enables) and hold by
15.3 ps before its ECO stage, which sizes and buffers setup misses, swaps Vt
and adds 49 hold buffers (+5.5 / +3.0 ps by the resizer's estimate). The
ECO's detailed route first stopped on a scan-enable pin that its kept wire
meets on a router window's edge (DRT-1231); the route now runs in a session
of its own with the nets of such pins cleared first, and got through its
first iterations (5,190, 2,367, 2,271, 58 violations, 2 h 38 min) and ended
after 3 h 50 min with one M5 spacing violation on the core_clk trunk, a net
that the ECO did not touch (run T18). Extracted, it misses setup by 7.2 ps on
2 endpoints and hold by 38.5 ps on 197, the worst at an SRAM's write data:
the ECO's hold estimate counted the eight moved SRAM clock wires as zero. The
final stage then wrote the top's GDS, and the sign-off command ran on it in
groups of checks (run T19): the netlist checks (equivalence, RTL, structure,
crossings) pass, as do placement, macros, power (366.85 mW, an estimate on
the SRAM's model), corners, the constraint checks and levels; gate simulation, with
the partitions as RTL, stopped at 0 ns in every run on a partition's Gray
step check, which judged a random start before any reset, and passes 24 of
24 runs once that check waits for its reset, as the others do (an RTL change
in simulation-only code, after which the partition's whole sign-off run
passes again, run P9R). Still open on the routed top: hold (-38.5 ps, 197
endpoints) and setup (-7.2 ps, 2), 583 pins over the slew limit on wires
that the router took two to three times their span, the trunk's 73 buffers
with their supply pins on no net (global_connect skips dont_touch cells, so
grid and IR cannot count them), one trunk net left open in the GDS by the
ECO's route (LVS), and, flat, core_clk skew of 129.2 ps (insertion 585.6 ps) and a
-88.7 ps setup miss into a partition, and clock slew over 60 ps at TT on 43
clock pins. The scan shift passes on the routed
top (51 of 51 chains), and the flat Gray-bus, outline and SLVT checks pass.
The sign-off DRC check, which runs the deck on 870 windows of the top (about
five hours on six jobs), and the routing check have not run to their end. The tree stage now keeps SRAM clocks off gated leaves
and ties the trunk's supplies, and the ECO stage repairs slew first and runs a
second round; with the RTL change both levels are built again from
synthesis.
Every open item stands in `signoff/pending` with its figure, and in the table
below. The figures are those of the runs named, on the main branch as of the
commit that adds this text.

## Targets and measured results

Each figure names the run that gave it (records in `runs/`). Figures that rest
on the SRAM's typical-only model are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, rows in per 1,000 core cycles, over 20,000 core cycles from 2,000 cycles after every link is up, rounded to the nearest integer | 1000 | 1000 | B5 |
| Sustained rate, rows through the final set per 1,000 core cycles, over the same window and rounded the same way | 1000 | 1000 | B5 |
| Bench runs (Verilator, RTL) | all pass | 12 of 12 | B5 |
| Mutants caught, all / control | 85% / 70% | 86.7% / 75% | X3 |
| Coverage, lines and branches | 90% | 99.3% and 98.8% (top bench) | C2 |
| Setup at SS with OCV, partition, routed (sign-off) | >= 0 ps | +67.4 ps | P9S |
| Hold, partition, routed (sign-off, worst corner) | >= 0 ps | +6.0 ps (after the hold ECO; P6 had +0.2 ps) | P9S |
| Partition sign-off (`signoff run`, every check) | SIGNOFF PASS | SIGNOFF PASS, 26 checks pass (drc, lvs, equiv, gatesim 24 of 24, rtl, mutants and bench among them), figures recorded | P9S |
| Top gate simulation (sign-off gatesim, synthesised and final netlists) | every run | 24 of 24 runs pass with the Gray check waiting for its reset; all stopped at 0 ns before | T19 |
| core_clk setup at SS, top, placed | >= -50 ps (placed) | +9.4 ps worst, TNS 0, every path (the merge's grant into a receive buffer's SRAM enable); -154.0 ps in T7, all in the transmit buffers' reset, since fixed | T9, T7 |
| Top setup / hold, routed (estimate) | >= 0 ps | -7.2 / -38.5 ps (2 and 197 endpoints), sign-off slack check on the final database, hold worst at bank 0's SRAM write data (open); -42.1 / -15.3 ps before the ECO stage; +0.58 / +2.45 ps at global route after that stage's repair | T19, T17, T16C |
| core_clk insertion / skew, partition alone | 220 / 100 ps | 199.7 / 28.4 ps routed, clock gates sized to ICGx4 before the tree | P9 |
| core_clk insertion / skew through the hierarchy | 600 / 100 ps | 585.6 / 129.2 ps flat at SS on the routed top with the partition's netlist and SPEF (skew open, sinks not yet traced) | T19 |
| core_clk to a partition pin (plan) | 300 ps | 289.2 to 290.6 ps at SS with global-route parasitics (not routed in detail); 325.2 ps by the tree stage's own trunk model | T16C, T15C |
| rx_clk and tx_clk insertion / skew | 350 / 80 ps | rx 143.5 / 9.7 ps, tx 163.3 / 9.9 ps, routed | P9 |
| Gray and synchronised buses, launch to first stage / spread | 800 / 200 ps | 701.8 / 53.9 ps at SS and 492.3 / 26.2 ps at FF, flat on the routed top with the partition's netlist; 339.0 / 56.2 ps at SS on the routed partition alone | T19, K2 |
| SLVT share of cells | <= 25% | 17.1% partition, 3.7% top, 13.1% over the hierarchy, routed | T19 |
| Partition utilisation (final layout) | 58% | 56.4% routed, 206-row core | P9 |
| Static IR drop, partition | 0.5% | 0.19% | P4 |
| Top outline aspect | 6:1 | 6.000 (1,600.56 x 266.76 um), routed | T19 |
| Channels between partitions | <= 12 um | 9.04 um, routed | T19 |
| Routing layers | partition M5, top M7 | partition M5, checked at placement | P3 |
| Top detailed route | no violation | none after 9 iterations (4 h 45 min, 14 threads); after the ECO stage's route one M5 spacing violation on the core_clk trunk, and one trunk net open in the GDS by the sign-off LVS check (open); sign-off DRC not ended | T17, T18, T19 |
| Static IR drop, top | 1.5% | not counted by the sign-off check: the trunk's 73 buffers have no supply net (open); 0.73% by the flow's own report | T19 |
| Scan chains shift, partition and top | every chain | top 51 of 51 on the routed top, through the partitions' netlist; partition 6 of 6 placed and routed (P6) | T19, S1, S2 |
| No unknown control output after reset (Icarus) | none | none | Z1 |
| Partition cells (plan 26,000; the specification's size 52,000) | | 34,201 after synthesis | P3 |
| Top's own cells (plan 20,000; the specification's size 40,000, 60,000 after synthesis) | 60,000 | 105,562 after synthesis (open) | T3 |

The SRAM timing in every figure rests on the kit's typical-only model with a
10% derate, so those figures are estimates.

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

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

**Status: not signed off.** The RTL of both levels and its testbench are in,
and eleven of the twelve bench runs pass, with one row per core cycle in and
through the final set. The twelfth is a listed miss: a link that loses two
end-marker frames in a row lets a key of a later stream out early. The partition is placed with setup met at SS. The top is placed with
a placeholder partition abstract and misses setup by 349 ps. Clock trees,
routing, GDS, hand-off views and a full sign-off run have not been done. Every
open item stands in `signoff/pending` with its figure, and in the table below. The
figures are those of the runs named, on the main branch as of commit
`e5bbb3a`.

## Targets and measured results

Each figure names the run that gave it (records in `runs/`). Figures that rest
on the SRAM's typical-only model are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate, rows in per 1,000 core cycles | 1000 | 1000 | B3 |
| Sustained rate, rows through the final set per 1,000 core cycles | 1000 | 1000 | B3 |
| Bench runs (Verilator, RTL) | all pass | 11 of 12, one listed miss (a link losing two end-marker frames in a row) | B4 |
| Mutants caught, all / control | 85% / 70% | 83% / 55% (open) | X2 |
| Coverage, lines and branches | 90% | passes at both levels | C1 |
| core_clk setup at SS with OCV, partition, placed | >= 0 ps | +171 ps | P3 |
| Lane and transmit clock setup at SS, partition, placed | >= 0 ps | +575 ps (rx_clk), +391 ps (tx_clk) | P3 |
| core_clk setup at SS, top, placed | >= 0 ps | -349 ps (open) | T2 |
| Hold at SS and FF | >= 0 ps | not run (no clock tree) | |
| core_clk insertion / skew through the hierarchy | 600 / 100 ps | not run | |
| rx_clk and tx_clk insertion / skew | 350 / 80 ps | not run | |
| Gray and synchronised buses, launch to first stage / spread | 800 / 200 ps | not run | |
| SLVT share of cells, partition | <= 25% | 11.8% | P3 |
| Partition utilisation (final layout) | 58% | 55.3% at placement | P3 |
| Top outline aspect | 6:1 | 1,300 x 217 um floorplan, too narrow for the 187 um partitions (open) | T2 |
| Channels between partitions | <= 12 um | 10.7 um with the placeholder abstract | T2 |
| Routing layers | partition M5, top M7 | partition M5, checked at placement | P3 |
| Static IR drop | 0.5% partition, 1.5% top | not run | |
| Scan chains shift, partition | every chain | 6 of 6 | S1 |
| No unknown control output after reset (Icarus) | none | none | Z1 |
| Partition cells (plan 26,000; the specification's size 52,000) | | 34,201 | P3 |
| Top's own cells (plan 20,000; the specification's size 40,000, 60,000 after synthesis) | 60,000 | 99,209 (open) | T1 |

The SRAM timing in every figure rests on the kit's typical-only model with a
10% derate, so those figures are estimates.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Tcl and Python 3. `make model` also needs `rumur`
(Debian package `rumur`).

| Command | What it does |
|---|---|
| `make ci` | The test command: reference-model self-test, partition loopback test, four-state reset simulation, then side by side `signoff run --only lock,design,bench,mutants` on the top, the partition through placement with its floorplan check, scan shift and early constraint check, and the top's synthesis with its early constraint check |
| `make model` | Murphi models of the link protocol and the final-set pipeline (outside CI, about 11 minutes on two threads) |
| `make port-place`, `make top-place` | Partition and top through placement, each stage saved under `build/` |
| `make port-views` | Early partition abstract (LEF, SS and FF Liberty) from the placed partition |
| `make scan-shift`, `make xcheck`, `make unit` | Scan shift simulation, four-state reset simulation, partition loopback test |
| `make cases` | Rewrites the bench's case files from the reference model |

`.ci/run` runs `make ci`. `build/` is a work folder and is never committed.

## Documents

- `doc/plan.rst`: the design plan, with the cycle budgets, link rate, credits,
  deskew margin, floorplan, clocking and the protocol models.
- `doc/interface.rst`: ports, row format, output rules, link format and
  protocol, register ring and registers, resets.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the runs table and a record of each run that decided something.

# ENAMEL-TMU

ENAMEL-TMU is the MPI tag-matching engine of an HPC NIC. It matches message headers from the receive packet parser against posted receives from the host command engine, keeps unexpected messages and unmatched posts in per-communicator lists in a pool of 2,048 entries, and returns one completion per post, in posting order, to the completion-queue writer. It is one flat ASAP7 block, `enamel_tmu`, with one 900 MHz clock, four list-walk engines and 20 SRAM macros, laid out as a 4:1 strip.

![Placed layout](runs/placed.png)

The picture shows the placed block (run `place-4`): the 16 bank macros in one row along the north edge with their pin channels, the bin tables in the middle of the south band, the completion-window regfiles at its east end, and the standard cells around them.

The block is **not signed off**. It has been taken through global placement, and a first pass through scan stitching, the clock tree and global routing (run `route-1`) stopped on routing congestion. Detailed routing, GDS and the full sign-off run are still open, and so is every check that needs them.

## Targets and results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Clock, functional mode | 1.111 ns (900 MHz) | placed setup slack at SS -28.1 ps, TNS -46.4 ps (target at placement -55 ps), not yet routed | 2bd3e0b, `place-2` |
| Clock, scan shift | 10 ns | constrained (`signoff run --early` passes), not yet timed after the tree | 2bd3e0b, `place-2` |
| Sustained throughput | at most 5 cycles per match | 3.433 cycles per match (4 engines) | 2bd3e0b, bench `test=workload` |
| Throughput at 3 and 6 engines | scales with engines | 4.422 and 2.656 cycles per match | b0af209, `make throughput` |
| Uncontended hop, every bank | at most 8 cycles | 5 cycles at each of the 8 banks | 2bd3e0b, bench `test=hop` |
| Cells | about 50,000 (ceiling 100,000) | 49,403 at synthesis, 52,778 placed | 2bd3e0b, `place-2` |
| SLVT share | at most 25% of cells | 2.4% (1,244 cells) after placement | 2bd3e0b, `place-2` |
| Starting utilization | 50% of the area left after macros and halos | 0.500, outline 338.04 x 83.95 um (aspect 4.03) | 2bd3e0b, `place-2` |
| Setup and hold, both modes, SS and FF, 5% OCV | no violation | not run (needs the routed database) | open |
| Static IR drop per rail | at most 3% | not run | open |
| DRC and LVS | no class of error beyond a stock block's | not run | open |
| Testbench, coverage, mutants | signoff bars | 11 runs pass; lines 100%, branches 99.65%; mutants 29/30 and 19/20 (default draw), see runs/mutants-1.rst | 4f1a889, `mutants-1` |

The SRAM views of the kit are typical only, so every figure that rests on them is an estimate.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, Python 3, and Rumur for the protocol models (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | The test command. It checks the case files against their generator, runs `signoff run signoff/enamel_tmu.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation in Icarus, the flow through global placement, `signoff run --early` on the placed database, and the floorplan target check, and prints a count of passed and failed steps |
| `make place` | Synthesis, floorplan, pins, taps, power grid and global placement into build/flow/ |
| `make bench-run` | Every testbench run outside signoff |
| `make throughput` | The workload at 3 and 6 engines |
| `make model` | The Murphi models and their failing variants (outside CI, about 8 minutes) |
| `make scan cts grt` | Scan stitching, clock tree and global route into build/backend/ (`make route final` follow, not yet run to the end) |
| `make scan_flush` | The scan flush simulation through every chain of the stitched netlist |

`.ci/run` installs what is missing and calls `make ci`.

## Documents

- `doc/plan.rst`: the specification, with its derivations, floorplan and clocking
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the protocol models
- `runs/`: the run table and the records of the runs that decided something

## Open items

- Global routing does not converge (about 45,000 overflow in `route-1`). The two window regfiles in the middle of the south band block M1 to M4 where about 2,000 nets cross, and moving them still leaves overflow over the middle of the bank row. The floorplan needs more east-west capacity there, which is a change to the plan and goes through the review first.
- Detailed routing, fill and GDS, and with them the full sign-off run in both modes at SS and FF, IR drop, DRC, LVS, the scan flush on the final netlist and the per-bank slack table.
- The worst placed path is the one-cycle update of a bank's lowest free row (-28.1 ps in bank 7, run `place-2`).
- RTL freeze is not declared yet.

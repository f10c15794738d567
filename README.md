# ENAMEL-TMU

ENAMEL-TMU is the MPI tag-matching engine of an HPC NIC. It matches message headers from the receive packet parser against posted receives from the host command engine, keeps unexpected messages and unmatched posts in per-communicator lists in a pool of 2,048 entries, and returns one completion per post, in posting order, to the completion-queue writer. It is one flat ASAP7 block, `enamel_tmu`, with one 900 MHz clock, four list-walk engines and 20 SRAM macros, laid out as a 4:1 strip.

![Floorplan of the signed-off block](runs/layout.png)

The picture shows the signed-off block (`make picture_readme` on the ECO database of run `release-1.1`): the 16 bank macros (blue) in one row along the north edge, with each bank's pin channel between its two macros, the bin tables in the middle of the south band, the completion-window regfiles at its east end, and the logic cells (green). The power grid, the signal wires and the fill, decap and tap cells are left out, since the M8 and M9 straps cover everything else. `runs/routed.png` shows the routed layout with its wires.

## Status

Release 1.1 is commit 729bf65. From a clean checkout of that commit with an empty build folder, run `release-1.1` (`runs/release-1.1.rst`) built the block from the RTL to GDS with `make signoff`, which printed `SIGNOFF PASS` with nothing pending and every project check passing (`8 passed, 0 failed`); `signoff run --release` on the same database printed `SIGNOFF PASS` as well, and `make views views_check views_check_fails` passed. Its final database is the same file as that of run `order-1b`, where the new scan order was first signed off. Release 1.1 changes the back end only: the scan chains are ordered again once the clock tree is built, which takes the hold repair from 7,509 to 4,474 cells and the cell area from 9,391.6 to 9,080.1 um2, with the function, the ports, the chain lengths and the chains' membership unchanged (section below, and the chain-order note in `doc/integration.rst`).

Release 1.0 is commit 0015836 (run `release-1.0`, `runs/release-1.0.rst`). The RTL was frozen at commit 2bd3e0b, and the outline (339.66 x 84.288 um) and pin edges with it.

Release 1.2 lifts the RTL freeze for one change, with design review A1 as its reason: the pool stall that only a reset ends. Commits bf1315d and 25840a7 carry the change in dispatch, the engines, the command ingress, the retire unit's writers and the status register, and nothing else in the function changes. The RTL is frozen again at commit 25840a7, where every testbench run passes. The outline, the pin places, the constraints, the clock, the 16 scan ports and release 1.1's scan order method stay. The outline no longer follows the synthesized area: `flow/floorplan.mk` holds it at the RTL-freeze figures, and the floorplan check holds the die to them.

## Targets and results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Clock, functional mode | 1.111 ns (900 MHz), 5% OCV, both corners | setup WNS +12.3 ps at SS, +191.6 ps at TT, +262.0 ps at FF; hold +23.2 ps at SS, +5.0 ps at FF; TNS 0 | 729bf65, `release-1.1` |
| Clock, scan shift | 10 ns | setup +4.87 ns at SS; hold +5.0 ps at FF | 729bf65, `release-1.1` |
| Port budgets | north 445 ps, south 500 ps, register port 610 ps, scan 40% of the period | worst setup slack at SS on inputs: north +208.8 ps, south +66.1 ps, register port +61.2 ps, scan +289.6 ps; every output +280.9 ps or more | 729bf65, `release-1.1` (timing report) |
| Outline | frozen at 339.66 x 84.288 um (28,629.0 to 28,630.0 um2) | 28,629.26 um2, the specification's goal passes | 729bf65, `release-1.1` |
| Sustained throughput | at most 5 cycles per match with four engines, each match within two list entries | 3.433 cycles per match over 16 communicators in rotation (the specification's condition); 19.3 on one communicator, where the bin lock serializes every match (design review A2) | 729bf65, `release-1.1` (`test=workload`); 27a0250, `make throughput_one` |
| Throughput at 3 and 6 engines | scales with engines | 4.422 and 2.656 cycles per match | b0af209, `make throughput` |
| Uncontended hop, every bank | at most 8 cycles | 5 cycles at each of the 8 banks | 729bf65, `release-1.1` (`test=hop`) |
| Setup slack per bank, request and return | no miss | worst +19.2 ps, on bank 0's request path (table in `doc/plan.rst`) | 729bf65, `release-1.1` |
| Cells | about 50,000 (ceiling 100,000) | 49,403 at synthesis, 61,327 routed (45,485 logic cells) | 729bf65, `release-1.1` |
| SLVT share | at most 25% of cells | 0.6% (368 of 61,327) | 729bf65, `release-1.1` |
| Routing | no overflow, no violation | global route 0 overflow; detailed route 1 short left after 29 passes, cleared by the ECO's route of its 39 nets in 6 passes; 0 violations, 0 opens, 0 shorts, no antenna violation | 729bf65, `release-1.1` |
| Clock tree | clock-pin slew at most 60 ps at TT; port registers within 5% of the period of the mean arrival | clock-pin slew 43.8 ps at TT (every tree pin 55.9 ps at TT, 68.0 ps at SS); port registers within 36.0 ps at SS, 29.1 at TT, 25.5 at FF of the mean (limit 55.6) | 729bf65, `release-1.1` |
| Electrical limits | Liberty slew and capacitance | worst slew 0.2813 ns at SS against 0.32; worst capacitance 14.0 fF (at FF) against 23.04 | 729bf65, `release-1.1` |
| Static IR drop per rail | at most 3% | 2.79% (17.6 mV) on VDD, 2.05% (12.9 mV) on VSS, worst at the bin table `u_bin_a`; 128.2 mW in all at SS on the workload | 729bf65, `release-1.1` |
| DRC and LVS | no class of error beyond a stock block's | DRC passes on sign-off's draw of 62 of 306 windows; LVS passes | 729bf65, `release-1.1` |
| Scan | every flip-flop on 16 chains, flush passes | 10,486 flip-flops on chains of 655 and 656; the flush passes on the final netlist against the chain list | 729bf65, `release-1.1` |
| Testbench, coverage, mutants | the specification's bars | 11 runs pass; lines 98.66%, branches 98.10%; mutants 96.7% (29 of 30) and 95% (19 of 20) | 729bf65, `release-1.1` |
| Full sign-off | SIGNOFF PASS, nothing pending | `make signoff`: SIGNOFF PASS, 29 pass, 5 not applicable (frozen, antenna, rebuilt, levels, faults), lock and goals passing, signoff/pending empty; `signoff run --release`: SIGNOFF PASS, 29 pass | 729bf65, `release-1.1` |

The SRAM views of the kit are typical only, so every figure that rests on them is an estimate.

### Scan chains ordered with the clock tree (release 1.1)

Each figure is from the final database of one run, measured as release 1.0's were (`make cell_kinds`, `make scan_links`, `make power_split` on the sign-off run). Release 1.1's final database is the same file as that of run `order-1b` (`order-1`'s database through the ECO of commit 71c58f7).

| Figure | Release 1.0 (0015836, `release-1.0`) | Release 1.1 (729bf65, `release-1.1`) | Target | Met |
|---|---|---|---|---|
| Hold repair cells | 7,509 | 4,474 | at most 2,000 | no |
| Hold cells on scan chain links | 6,046 | 2,376 | at most 1,000 | no |
| Cell area, fill, taps and macros left aside | 9,391.6 um2 | 9,080.1 um2 | at most 8,900 um2 | no |
| Scan chain wire | 22,145 um | 23,534 um (+6.3%) | at most 24,360 um | yes |
| Hold slack at FF, func | +4.1 ps | +5.0 ps | at least +4.1 ps | yes |
| Logic power at SS on the workload, and its leakage | 20.249 mW, 0.894 mW | 20.160 mW, 0.879 mW | lower | yes |
| Routing | 0 overflow, 0 violations after 19 passes | 0 overflow; 1 short after 29 passes, in the hotspot, cleared by the ECO's route in 6 passes; 0 violations | 0 and 0 | yes |

Three orders were tried (`runs/order-1.rst`, `runs/order-2.rst`, `runs/order-3.rst`), and release 1.1 takes the first, the best that signs off. The targets of 1,000 hold cells on the links, 2,000 hold cells and 8,900 um2 stay open:

- Links between two clock leaves lose about a tenth of the clock below the point where their two clock paths part to the SDC's early and late derates, and the 509 clock gate cells overlap in place, so a local chain keeps passing between them. Within the wire limit, the order's own estimate does not fall much below 2,300 hold cells on the links; giving each clock leaf whole to one chain took them to 1,112 (`order-2`) and 922 (`order-3`, which met the links' target), for 38% and 50% more chain wire.
- The functional paths alone keep 2,488 hold cells (`make hold_floor`: the clock tree stage's repair with every scan input left out of hold), so no chain order meets 2,000 hold cells, and the cell area cannot fall below about 8,890 um2.

### Release 1.2: the post reserve lent (in progress)

Release 1.2 changes the pool rules so that only an exhausted pool stalls the block (design review A1, and L1 to L4 of its review of the change, in `doc/design_review.rst`). Headers may use the post reserve while the window is full or while no admitted post waits to try, posts that can't reserve are searched without a reservation and wait at the command head, and a search that misses meets the other queue's waiting head (`doc/plan.rst`, Pool reservation). The RTL, the testbench and both protocol models carry the change, and the block has been built through the global route, not yet to a signed-off layout.

| Figure | Release 1.1 (729bf65, `release-1.1`) | Release 1.2 so far | Target | Commit, run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, nothing pending | not run: the back end stopped in the global route's repair (router error DRT-0073, `runs/lend-2.rst`) | SIGNOFF PASS in both modes at both corners | 25840a7, `lend-2` |
| Testbench | 11 runs pass | 11 runs pass, `test=pool` with 21 sub-cases (several swept over offsets or free counts), among them L1, L2, L3, the exhaustion stall and the wake-up races; `pool_stall_at_reserve` now completes all 128 posts in order, and release 1.1's RTL fails 19 of the 23 sub-case runs that were tried on it | all pass | 55e10e7 and 25840a7, `make bench-run` |
| Models | 10 runs as expected | 21 runs as expected, with release 1.1's rule, the lend only while the window is full and the lend without the meet failing the drain property | all as expected | 707108d, `make model` |
| Mutants | 96.7% (29 of 30) and 95% (19 of 20) | default draw 29/30 and 19/20, seed 2 27/30 and 19/20, seed 3 30/30 and 18/20 | 26 of 30, 14 of 20 | 25840a7, `runs/mutants-2.rst` |
| Sustained workload | 3.433 cycles per match | 3.433 cycles per match, unchanged, since the workload never reaches the pool's limits | at most 5.0 | 25840a7, `test=workload` |
| Uncontended hop | 5 cycles at every bank | 5 cycles at each of the 8 banks | at most 8 | 25840a7, `test=hop` |
| Cells at synthesis | 49,403 | 50,441, of which the change takes 1,038 (161 flip-flops more, among them the meet's 128-bit completion register) | about 50,000 | 25840a7, `lend-2` |
| Setup after placement | +0.6 ps at SS | +0.7 ps at SS | no miss at sign-off | 25840a7, `lend-2` |
| Clock tree stage | hold buffers 2,194; setup -0.6 ps, hold +19.2 (SS) and +7.3 ps (FF) | hold buffers 1,696; setup -8.1 ps, hold +12.1 (SS) and +5.5 ps (FF) | | 25840a7, `lend-2` |
| Global route | 0 overflow after 9 extra iterations | 0 overflow after 13 extra iterations | 0 | 25840a7, `lend-2` |
| Hold cells, cell area, logic power and leakage, detailed route passes and hotspot markers | `release-1.1` figures above | not yet measured, since no detailed route has run | stated beside release 1.1's | |
| Pin list | committed | not yet checked on a 1.2 layout | unchanged | |

The outline stays at 339.66 x 84.288 um, while the 1.2 netlist at 50% utilization would derive 341.1 x 84.7 um. It starts at 0.510 of the rows. The first 1.2 RTL, whose engines carried 80 bits of the other head's fields, overflowed the global route by 10 at the foot of bank 7's channel (`runs/lend-1.rst`), and the meet's completion has since stayed in dispatch. The same run found two faults in the clock tree's balance step that release 1.1 had not met, a loop and a chain of one leaf moved with another, both fixed in commit 610430f.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, Python 3, and Rumur for the protocol models (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: case files against their generator, `signoff run --only lock,design,bench,coverage,mutants`, the testbench's two failure checks, the four-state reset simulation, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make place` | Synthesis, floorplan, pins, taps, power grid and global placement |
| `make final` | Scan stitching, clock tree, repair, global and detailed routing, fill and GDS |
| `make eco` | The timing ECO on the routed database: threshold-voltage swaps, the slew split and the reroute of the changed nets. Sign-off reads its database |
| `make signoff` | `make final` and `make eco`, then `signoff run` on every check in both modes and the project's own checks (reset simulation, scan flush, floorplan and chains, per-bank slack, clock slew), with a count at the end; about 3 hours from a clean checkout |
| `make views` | The hand-off views from the signed-off database into build/views/: GDS, abstract LEF, netlist, SPEF and Liberty at SS and FF, the standalone SDC of both modes, and the timing and IR reports |
| `make views_check` | Holds the views to the database: every port in the LEF and both models, the committed pin list against the LEF, and the hand-off SDC read back in OpenSTA against the sign-off constraints (`views_check_fails` shows each check failing on a broken copy) |
| `make bench-run`, `make throughput`, `make throughput_one` | Every testbench run, the workload at 3 and 6 engines, and the workload on one communicator |
| `make bench-unknown-fails`, `make bench-overflow-fails` | The testbench seen to fail on a case name that has no files and on a case file longer than its arrays |
| `make model` | The Murphi models and their failing variants (about 22 minutes) |
| `make scan_flush`, `make scan_list` | The flush through every chain of the clock tree stage's netlist (the first with the chains in their final order), held to the committed chain list, and the list itself |
| `make pin_list`, `make plan_bank_table`, `make cell_kinds`, `make picture_readme`, `make ir_map` | The generated pin list and pin tables, the per-bank slack table of the plan, the count of cells by kind, and the two pictures in `runs/` |
| `make scan_links`, `make hold_floor`, `make grt_figures`, `make power_split` | The scan links' hold cells, clock leaves and wire on the signed database; the hold cells of the clock tree stage's repair with the scan inputs left out; the figures of the global-routed database (cells by kind, scan links, the hotspot's route demand); and the logic and macro power of a sign-off run |

## Documents

- `doc/plan.rst`: the specification, with its derivations, floorplan and clocking
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/integration.rst`: notes for chip integration, with the pin lists of both neighbours
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the protocol models
- `runs/`: the run table and the record of each run that decided something, with `runs/release-1.0.rst` and `runs/release-1.1.rst`

## Open items and known weaknesses

- Pool stall (design review A1): in releases 1.0 and 1.1, headers may not use the last 192 pool entries, and with those entries free a state can arise that only a reset ends. The RTL of commit 25840a7 (release 1.2) removes the stall with free entries left, and the testbench and both models pass on it. At exhaustion, with the window full behind an unmatched post, a reset is still the only way out, as it is when a post and a header both wait (`doc/interface.rst`, Pool and backpressure). Release 1.2 has not been built to a signed-off layout (section Release 1.2).
- Throughput needs traffic over 16 or more communicators (A2). On one communicator the bin lock serializes every match, 19.3 cycles per match at four engines.
- Hold at FF passes by 5.0 ps, below the flow's own 10 ps repair margin. Setup at SS passes by 12.3 ps, after 28 threshold-voltage swaps in the ECO. Chip timing that times the block flat, with the chip's own clock arrival, may read hold inside the block a few picoseconds worse than the block's sign-off, so `doc/integration.rst` asks for a flat hold check at FF.
- Clock slew: the worst tree pin reads 68.0 ps at SS (`gated_leaf16512/A`), against 62.3 ps in release 1.0. The specification limits clock-pin slew at TT only (60 ps; sign-off reads 43.8 ps, and the worst tree pin 55.9 ps), and the constraints set no clock-path slew limit (A3).
- Signal slew: the worst pin is 38.7 ps inside the limit at SS. The ECO's restart on a router stop (DRT-1231) has never run.
- DRC: sign-off checks a draw of 62 of the die's 306 windows. Twenty-one draws on release 1.1's layout covered 221 windows, 57 of the 136 over the macro row, and left 85 unchecked, 79 of them over the macro row, listed in `runs/drc-draws-2.rst`. Ten draws on release 1.0's database covered 200 (`runs/drc-draws-1.rst`).
- Scan order (release 1.1): the targets of 1,000 hold cells on the links, 2,000 hold cells and 8,900 um2 of cells are not met, for the reasons in the section above. Release 1.1's crossbar hotspot markers were not counted pass by pass; its route repeated `order-1`'s pass for pass.
- The clock tree builder's doubled-spacing rule came off every clock net, the trunk's too, and there is no crosstalk analysis. The kit has one set of extraction rules, so both SPEF files carry the same RC.
- Power and IR: sign-off gives each macro its typical Liberty's power plus the specification's figure, which may count the same power twice. The worst drop, 17.6 mV, leaves 1.3 mV of the 18.9 mV budget. Every figure that rests on the macros is an estimate.
- The hand-off SDC counts the budgets from one register clock pin for all corners, and sign-off picks the nearest pin at each corner. Interface slacks agree within 0.38 ps with the constraints read the same way, and within about 1 ps with sign-off's own figures.
- Testbench: a run whose case files are missing, empty or longer than the bench's arrays now fails (`make bench-unknown-fails` and `make bench-overflow-fails`, both in `make ci`), and the arrays hold 131,072 entries, of which `test=pool` uses 75,597. The reference model runs each operation to its end, so four register reads taken while an engine walks were worked out by hand, and the case generator checks the expectations against the block's two extreme schedules and the written order, not every interleaving. The wake-up races of `test=pool` hit their windows at today's dispatch timing, which a retimed RTL could move. The upper halves of the five event counters are never reached.
- Mutants of release 1.2's RTL (`runs/mutants-2.rst`, commit 25840a7): the default draw leaves 14 and 94, seed 2 leaves 8, 24, 29 and 102, and seed 3 leaves 90 and 109. 14 (a window macro's write clock inverted) and seed 3's 109 (a lost reset of a register written before it is read) change nothing at the ports. 94, 24, 8, 29 and 102 change only arbitration order or latency, which the interface leaves free. 90 (engine 3 unlocking its bin before its bank grant) stands open, since the argument that it can't be seen has not been proved. Of the hand-made rule variants, only a waiting post not woken by a UMQ append and the meet without its bin compare pass every run, and both change nothing at the ports.
- Models: the matching model holds one source, because two exceeded 25 million states, so `any_source` wildcards are checked only by the testbench. The pipeline model leaves out the input registers, so its N counts the queue only, and the order of the wait bit and the unlock rests on an argument, since a variant that unlocks first also passed at the model's size.

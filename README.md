# ENAMEL-TMU

ENAMEL-TMU is the MPI tag-matching engine of an HPC NIC. It matches message headers from the receive packet parser against posted receives from the host command engine, keeps unexpected messages and unmatched posts in per-communicator lists in a pool of 2,048 entries, and returns one completion per post, in posting order, to the completion-queue writer. It is one flat ASAP7 block, `enamel_tmu`, with one 900 MHz clock, four list-walk engines and 20 SRAM macros, laid out as a 4:1 strip.

![Routed layout](runs/routed.png)

The picture shows the routed block (run `route-6`, `make picture_final`): the 16 bank macros in one row along the north edge, the bin tables in the middle of the south band and the completion-window regfiles at its east end, with the wires of M2 to M9 over them and the standard cells. `runs/placed.png` shows the placed block of run `place-4`.

The block is **not signed off**. Run `route-6` (`runs/route-6.rst`) took the frozen netlist from `route-5`'s placement and scan chains through a clock tree whose free leaves are balanced to their mean arrival and a global route that keeps slew and capacitance inside their limits by a margin, through detailed routing (45 router markers after 12 iterations), fill and GDS. Its full sign-off run printed `SIGNOFF FAIL`: 22 checks pass, and port skew and clock-pin slew now pass at every corner; routing, LVS (the router's 7 shorts), slack (setup -28.3 ps at SS on 121 endpoints) and electrical (slew on 9 pins at SS) fail under their pending rows, and drc and clocks failed only on pending rows written for `route-5`. DRC fails on 8 markers of two rules at the router's markers. signoff/pending was rewritten for this run, and the run repeated with the new rows printed `SIGNOFF OPEN` (24 pass; open: routing, drc, lvs, slack, electrical). The open items below say what is still missing.

## Targets and results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Clock, functional mode | 1.111 ns (900 MHz) | sign-off setup WNS -28.3 ps at SS (121 of 22,885 endpoints, -961.5 ps in all), +173.7 ps at TT; outputs +270.5 ps; hold +16.5 ps at SS and +2.6 ps at FF; no ECO | 91e123a, `route-6` |
| Clock, scan shift | 10 ns | sign-off setup +4.92 ns at SS; hold +2.6 ps at FF | 91e123a, `route-6` |
| Sustained throughput | at most 5 cycles per match | 3.433 cycles per match (4 engines) | 2bd3e0b, bench `test=workload` |
| Throughput at 3 and 6 engines | scales with engines | 4.422 and 2.656 cycles per match | b0af209, `make throughput` |
| Uncontended hop, every bank | at most 8 cycles | 5 cycles at each of the 8 banks | 2bd3e0b, bench `test=hop` |
| Setup slack per bank, request and return | no miss | request -24.9 ps at bank 0 and -1.0 ps at bank 2, +12.3 to +158.2 ps at the others; return -7.8 ps at bank 3, +115.4 to +187.0 ps at the others (SS, `make bank_slack`, fails) | 91e123a, `route-6` |
| Cells | about 50,000 (ceiling 100,000) | 49,403 at synthesis, 51,949 placed, 64,032 routed (45,485 logic cells by sign-off's count) | aa01f02, 91e123a, `route-6` |
| SLVT share | at most 25% of cells | 0.5% (291 of 64,032) routed | 91e123a, `route-6` |
| Starting utilization | 50% of the area left after macros and halos | 0.500, outline 339.66 x 84.288 um (aspect 4.03); 0.629 of the rows routed, fill left out | aa01f02, 91e123a, `route-6` |
| Routing | no overflow, no violation | global route 0 overflow; detailed route stopped after 12 iterations with 45 router markers (12 shorts) at x = 172 to 252 um in the south band, 2 hours 55 minutes on 14 threads; no antenna violation | 91e123a, `route-6` |
| Setup and hold, both modes, SS and FF, 5% OCV | no violation | setup fails at SS by 28.3 ps on 121 endpoints (the global route estimated +41.8 ps); hold passes at SS and FF | 91e123a, `route-6` |
| Clock tree and electrical limits | clock-pin slew at most 60 ps at TT, port registers within 5% of the period, Liberty slew and capacitance | clock-pin slew 48.2 ps at TT, passes (the project's `make clock_slew` reads every tree pin and fails on 2 of 18,725, worst 81.8 ps); port skew 35.1 ps at SS, 29.0 at TT, 26.2 at FF (limit 55.6), passes; slew over 0.32 ns on 9 pins at SS (worst 0.331 ns); capacitance passes | 91e123a, `route-6` |
| Static IR drop per rail | at most 3% | 2.05% on VSS, 2.79% on VDD, worst at the bin table macro `u_bin_a` | 91e123a, `route-6` |
| DRC and LVS | no class of error beyond a stock block's | DRC fails on 8 markers of 2 rules (M4.AUX.3, M6.S.1) at the router's markers; LVS fails on the router's 7 shorts | 91e123a, `route-6` |
| Scan chains | every flip-flop on 16 chains, flush passes | 10,486 flip-flops on 16 chains of 655 and 656, both ends of each at the east edge; flush passes on `route-6`'s final netlist | 91e123a, `route-6` |
| Testbench, coverage, mutants | signoff bars | 11 runs pass; lines 98.66%, branches 98.10%; mutants 96.7% and 95% (survivors 14 and 94, see runs/mutants-1.rst) | 4cf3063, `route-4` |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 22 pass; drc and clocks failed on stale pending rows, routing, lvs, slack and electrical under theirs; with signoff/pending rewritten, SIGNOFF OPEN (24 pass; open: routing, drc, lvs, slack, electrical) | 91e123a, `route-6` |

The SRAM views of the kit are typical only, so every figure that rests on them is an estimate.

## RTL freeze

The RTL is frozen at commit 2bd3e0b, and no RTL file has changed since. Its synthesized cell area is 7,538.6 um2 (49,403 cells, with scan flip-flops). The outline follows from 50% utilization of the area left after the macros (11,973.2 um2) and their halos (1,372.6 um2): a core of 11,973.2 + 1,372.6 + 7,538.6 / 0.5 = 28,423 um2 in a 4:1 strip, or a die of 339.66 x 84.288 um. `doc/plan.rst` gives the arithmetic. The outline and the pin edges stay as frozen, and a later RTL change needs a reason from a report, a review item or a failing test.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, Python 3, and Rumur for the protocol models (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | The test command. It checks the case files against their generator, runs `signoff run signoff/enamel_tmu.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation in Icarus, the flow through global placement, `signoff run --early` on the placed database, and the floorplan target check, and prints a count of passed and failed steps |
| `make place` | Synthesis, floorplan, pins, taps, power grid and global placement into build/flow/ |
| `make bench-run` | Every testbench run outside signoff |
| `make throughput` | The workload at 3 and 6 engines |
| `make model` | The Murphi models and their failing variants (outside CI, about 8 minutes) |
| `make final` | Scan stitching, clock tree (with its free leaves balanced to their mean arrival), scan chains regrouped by clock leaf, repair at SS and FF, global route with an 80 ps setup margin and slew and capacitance 30% and 20% inside their limits (judged before detailed routing), detailed route (at most 12 iterations, on 14 threads), fill, GDS into build/backend/ (`route-4` took about 4.5 hours, 3 of them in detailed routing on 12 threads) |
| `make eco` | The timing ECO on the final database, with its own report and GDS (flow variant `eco`), which sign-off and the project's own checks read by default (`SIGNED_VARIANT=base` reads the database as routed). It swaps cells on failing setup paths, and the drivers of pins over the slew limit, to their twins of another threshold voltage, which keep every wire (`flow/eco_vt.tcl`), and undoes swaps on failing hold paths. With `TMU_ECO_ROUTE=1` it goes on, where the swaps were not enough, to resize, buffer and route again; that router has stopped with DRT-1231 (no access point for an untouched flop's scan input) on every database so far |
| `make signoff` | `make final` and `make eco`, then `signoff run signoff/enamel_tmu.toml` on every check in both modes, the four-state reset simulation, the scan flush on the final netlist, the floorplan, chain and SLVT check on the final database with its own failure, the per-bank slack table, and the clock slew at every clock-tree pin with its own failure, with a count at the end |
| `make clock_slew` | The slew at every clock-tree pin of the final layout at SS, TT and FF in both modes; fails on any pin over 60 ps at TT (`clock_slew_fails` runs it with a limit of 10 ps, where it must fail; run by hand on `route-4`'s database, the script failed at 60 and 10 ps and passed at 300 ps) |
| `make picture_final` | The layout picture of the final database, runs/routed.png |
| `make views` | The hand-off views from the final database into build/views/: GDS, abstract LEF, netlist, SPEF and a Liberty model at SS and FF, SDC (`make views_check` holds their ports to the database) |
| `make scan_flush` | The scan flush simulation through every chain of the stitched netlist (`scan_flush_fails` cuts one chain) |

`.ci/run` installs what is missing and calls `make ci`.

## Documents

- `doc/plan.rst`: the specification, with its derivations, floorplan and clocking
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the protocol models
- `runs/`: the run table and the records of the runs that decided something

## Open items

- Routing: `route-6`'s detailed route stops after 12 iterations with 45 markers, all in the south band at x = 172 to 252 um, 36 of them at x = 200 to 240 um, where the crossbar and the engines sit with their clock gates' delay chains and about 1,200 hold buffers (`route-5`: 33 markers at the same place; `route-4`: 43). Before repair, 2,602 of the tree's 3,851 failing hold endpoints are scan inputs, which follow flops on other clock leaves with no logic between them, and in that area they are 500 of 604. A trial that regroups each chain by clock leaf after the tree cut the failing scan inputs to 969; the step is now in the flow (`flow/scan_regroup.tcl`), and no run has yet routed it. The placement that brings the crossbar and engines to the middle of the bank row, fenced with their select logic, stays the other lever (`runs/route-4.rst`, `runs/route-6.rst`).
- The dispatch cluster sits at the west edge because one reset net of 211 loads, held whole from the resizer during global placement, ties it to the reset flip-flops beside the west banks. A placement trial that leaves the held reset nets out of the placer's wire model moved it 120 um east and gave the dispatch loop +82 ps after placement, but did not relieve the congestion. It is not in the flow yet (`runs/route-4.rst`).
- Timing after routing: `route-6` misses setup by 28.3 ps at SS on 121 endpoints, mostly the header queue's bin match into `u_hdr_in.head`, and Liberty slew on 9 pins; its global route had estimated +41.8 ps. Hold passes. The ECO stage repairs these on the extracted wires (on `route-6`'s database it met setup by resizing 22 cells and added 30 hold buffers), but its router still stops with DRT-1231, no access point for an untouched flop's scan input: with the standard cells' pin access computed afresh it passed two of its passes and stopped at 20% of the third.
- Power grid: passes IR (2.05% VSS, 2.79% VDD).
- Clock tree: `route-6` passes port skew (35.1 ps at SS against 55.6) and clock-pin slew (48.2 ps at TT). The project's own slew check, which reads every tree pin, fails on 2 pins, both left by the leaf balance: 81.8 ps at a leaf fed through a balance repeater 31 um away, and 61.5 ps on a repeater's net to which the balance added two leaves on its far side. The balance now reaches 30 um instead of 40 um, not yet routed.
- DRC and LVS: the 8 DRC markers and the 7 LVS shorts lie at the router's markers.
- The kit has one set of extraction rules, so the SPEF of both corners carries the same RC.
- CI passed on a clean clone of commit bff8d9e with an empty home directory (`6 passed, 0 failed`), in about 32 minutes on one core beside the ECO; on 7 cores it took about 21 minutes (commit 9a1d5db), most of it in placement.

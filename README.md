# ENAMEL-TMU

ENAMEL-TMU is the MPI tag-matching engine of an HPC NIC. It matches message headers from the receive packet parser against posted receives from the host command engine, keeps unexpected messages and unmatched posts in per-communicator lists in a pool of 2,048 entries, and returns one completion per post, in posting order, to the completion-queue writer. It is one flat ASAP7 block, `enamel_tmu`, with one 900 MHz clock, four list-walk engines and 20 SRAM macros, laid out as a 4:1 strip.

![Routed layout](runs/routed.png)

The picture shows the routed block (run `route-7`, `make picture_final` on its ECO database): the 16 bank macros in one row along the north edge, the bin tables in the middle of the south band and the completion-window regfiles at its east end, with the wires of M2 to M9 over them and the standard cells. `runs/placed.png` shows the placed block of run `place-4`.

The block is **not signed off**. Run `route-7` (`runs/route-7.rst`) took the frozen netlist from `route-5`'s placement and scan chains through the clock tree, scan chains regrouped by clock leaf (1,309 hold buffers, against 7,176 in `route-6`), a global route with an 80 ps setup margin, detailed routing (138 router markers after 13 passes), fill, GDS and the in-place ECO, whose 17 threshold-voltage swaps met setup without touching a wire. Its full sign-off run, with signoff/pending rewritten for it, printed `SIGNOFF OPEN`: 23 checks pass, and routing, drc, lvs, clocks and electrical are open under their rows. Slack, IR drop, power, equivalence and the bench pass; routing (138 markers), lvs (the router's 24 shorts), drc (18 markers at the router's markers), clocks (port skew 69.5 ps at SS, clock-pin slew 69.0 ps at TT) and electrical (slew on 43 pins of long nets at SS) are open. `route-6`'s database after the same ECO, run by hand, came closer on three of them (45 router markers, clocks and electrical passing; `runs/route-6.rst`), so the flow's three changes since `route-6` cost routing and the clock tree what they gained in hold buffers. The open items below say what is still missing.

## Targets and results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Clock, functional mode | 1.111 ns (900 MHz) | sign-off setup WNS +10.1 ps at SS after the in-place ECO (-14.4 ps on 3 endpoints before it), +193.0 ps at TT; outputs +243.9 ps; hold +20.6 ps at SS and +1.2 ps at FF | 0644b6a, ECO 065c877, `route-7` |
| Clock, scan shift | 10 ns | sign-off setup +4.90 ns at SS; hold +1.2 ps at FF | 0644b6a, ECO 065c877, `route-7` |
| Sustained throughput | at most 5 cycles per match | 3.433 cycles per match (4 engines) | 2bd3e0b, bench `test=workload` |
| Throughput at 3 and 6 engines | scales with engines | 4.422 and 2.656 cycles per match | b0af209, `make throughput` |
| Uncontended hop, every bank | at most 8 cycles | 5 cycles at each of the 8 banks | 2bd3e0b, bench `test=hop` |
| Setup slack per bank, request and return | no miss | request and input +14.0 ps at bank 0 (worst), +24.3 to +197.3 ps at the others; return +27.7 ps at bank 3 (worst), +95.2 to +163.9 ps at the others (SS, `make bank_slack`, passes) | 0644b6a, ECO 065c877, `route-7` |
| Cells | about 50,000 (ceiling 100,000) | 49,403 at synthesis, 51,949 placed, 61,222 routed (45,485 logic cells by sign-off's count) | aa01f02, 0644b6a, ECO 065c877, `route-7` |
| SLVT share | at most 25% of cells | 1.0% (619 of 61,222) routed | 0644b6a, ECO 065c877, `route-7` |
| Starting utilization | 50% of the area left after macros and halos | 0.500, outline 339.66 x 84.288 um (aspect 4.03); 0.611 of the rows routed, fill left out | aa01f02, 0644b6a, ECO 065c877, `route-7` |
| Routing | no overflow, no violation | global route 0 overflow; detailed route stopped after 13 passes with 138 router markers (29 shorts) at x = 160 to 260 um in the south band, 3 hours 1 minute on 14 threads (`route-6`: 45); no antenna violation | 0644b6a, ECO 065c877, `route-7` |
| Setup and hold, both modes, SS and FF, 5% OCV | no violation | pass after the in-place ECO: setup +10.1 ps at SS, hold +1.2 ps at FF | 0644b6a, ECO 065c877, `route-7` |
| Clock tree and electrical limits | clock-pin slew at most 60 ps at TT, port registers within 5% of the period, Liberty slew and capacitance | clock-pin slew 69.0 ps at TT on 2 register clock pins, fails (the project's `make clock_slew` reads every tree pin and fails on 9 of 18,795, worst 92.1 ps); port skew 69.5 ps at SS, fails, 54.8 at TT and 46.2 at FF, pass (limit 55.6; `route-6`: 35.1 at SS); slew over 0.32 ns on 43 pins at SS (worst 0.489 ns), 29 at TT, 30 at FF; capacitance passes | 0644b6a, ECO 065c877, `route-7` |
| Static IR drop per rail | at most 3% | 2.05% on VSS, 2.79% on VDD, worst at the bin table macro `u_bin_a` | 0644b6a, ECO 065c877, `route-7` |
| DRC and LVS | no class of error beyond a stock block's | DRC fails on 18 markers of 3 rules (M4.S.2, M4.AUX.3, M6.S.1) at the router's markers; LVS fails on the router's 24 shorts | 0644b6a, ECO 065c877, `route-7` |
| Scan chains | every flip-flop on 16 chains, flush passes | 10,486 flip-flops on 16 chains of 655 and 656, both ends of each at the east edge, regrouped by clock leaf after the tree; flush passes on the final netlist | 0644b6a, ECO 065c877, `route-7` |
| Testbench, coverage, mutants | signoff bars | 11 runs pass; lines 98.66%, branches 98.10%; mutants 96.7% and 95% (survivors 14 and 94, see runs/mutants-1.rst) | 4cf3063, `route-4` |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL with `route-6`'s pending rows (22 pass; slack, clocks, drc and record failed); with signoff/pending rewritten for the run, SIGNOFF OPEN (23 pass; open: routing, drc, lvs, clocks, electrical), recorded in runs/signoff.csv | 0644b6a, ECO 065c877, `route-7` |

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
| `make final` | Scan stitching, clock tree (with its free leaves balanced to their mean arrival), scan chains regrouped by clock leaf, repair at SS and FF, global route with an 80 ps setup margin and slew and capacitance 30% and 20% inside their limits (judged before detailed routing), detailed route (at most 12 iterations, on 14 threads), fill, GDS into build/backend/ (`route-7` took about 4 hours: 50 minutes to the end of global routing on 8 threads, 3 hours in detailed routing on 14) |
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

- Routing: `route-7`'s detailed route stops after 13 passes with 138 markers, all in the south band at x = 160 to 260 um, 102 of them at x = 200 to 240 um, where the crossbar and the engines sit with their clock gates' delay chains (`route-6`: 45 markers at the same place; `route-5`: 33; `route-4`: 43). The regroup of the scan chains by clock leaf took the hold buffers from 7,176 to 1,309, yet the route got worse, so hold buffers were not what crowded the area. In the window at x = 200 to 240 um the routed database holds 341 fewer cells than `route-6`'s but 5.3 mm more scan-link wire (`scripts/hotspot_count.tcl`); which of `route-7`'s three changes (the regroup with its longer chain wires, the 30 um balance span, the 80 ps setup margin at global routing) cost the route has not been isolated. The placement that brings the crossbar and engines to the middle of the bank row, fenced with their select logic, stays the other lever (`runs/route-4.rst`, `runs/route-7.rst`).
- The dispatch cluster sits at the west edge because one reset net of 211 loads, held whole from the resizer during global placement, ties it to the reset flip-flops beside the west banks. A placement trial that leaves the held reset nets out of the placer's wire model moved it 120 um east and gave the dispatch loop +82 ps after placement, but did not relieve the congestion. It is not in the flow yet (`runs/route-4.rst`).
- Timing after routing: the ECO's threshold-voltage swaps met setup on `route-7` (+10.1 ps at SS after 17 swaps; the route had lost 55 ps against the global route's estimate) and on `route-6` (+11.6 ps after 166 swaps). They cannot repair slew on long nets whose drivers are already of the fastest kind: `route-7` keeps 43 pins over 0.32 ns at SS, worst 0.489 ns on a 184 um net from a `BUFx3`. The ECO's routed repair, which would resize or buffer them, runs only with `TMU_ECO_ROUTE=1`, since its router has stopped with DRT-1231 (no access point for an untouched flop's scan input) on every database so far.
- Power grid: passes IR (2.05% VSS, 2.79% VDD).
- Clock tree: `route-7` fails port skew at SS (69.5 ps against 55.6, 3 registers of `u_retire.slot_valid` at the east edge) and clock-pin slew at TT (69.0 ps on 2 pins); `route-6`, whose balance reached 40 um, passed both (35.1 ps, 48.2 ps). The project's own slew check fails on 9 tree pins, worst 92.1 ps at `clock_split15703/A`, a leaf that the balance moves, as in `route-6` (81.8 ps): the 30 um span did not cure it.
- DRC and LVS: the 18 DRC markers and the 24 LVS shorts lie at the router's markers.
- The kit has one set of extraction rules, so the SPEF of both corners carries the same RC.
- CI passed on clean clones of commits 9d6f103 and 595ad9a with an empty home directory (`6 passed, 0 failed` each), in about 17 minutes each on 7 cores, the two side by side; on one core it took about 26 minutes (commit 845dd6d), most of it in placement.

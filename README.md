# ENAMEL-TMU

ENAMEL-TMU is the MPI tag-matching engine of an HPC NIC. It matches message headers from the receive packet parser against posted receives from the host command engine, keeps unexpected messages and unmatched posts in per-communicator lists in a pool of 2,048 entries, and returns one completion per post, in posting order, to the completion-queue writer. It is one flat ASAP7 block, `enamel_tmu`, with one 900 MHz clock, four list-walk engines and 20 SRAM macros, laid out as a 4:1 strip.

![Routed layout](runs/routed.png)

The picture shows the routed block (run `route-10`, `make picture_final` on its ECO database): the 16 bank macros in one row along the north edge, the bin tables in the middle of the south band and the completion-window regfiles at its east end, with the wires of M2 to M9 over them and the standard cells. `runs/placed.png` shows the placed block of run `place-4`.

The block is **not signed off**. Run `route-10` (`runs/route-10.rst`) took the frozen netlist from `route-5`'s placement and scan chains through the flow at commit f7819f5: the clock tree builder's doubled-spacing rule taken off every clock net (`route-9`, `runs/route-9.rst`), slew repaired a second time at the end of global routing, 40% inside the limit, with hold after it, and detailed routing allowed 30 iterations. The detailed route reached 0 violations after 19 passes in 65 minutes, and the in-place ECO's 33 threshold-voltage swaps met setup (+11.3 ps at SS). Its full sign-off run, with signoff/pending rewritten for it and its figures recorded, printed `SIGNOFF OPEN`: 27 checks pass, and only electrical is open. Routing, DRC and LVS are clean for the first time, and slack, clocks, IR drop, power, equivalence and the bench pass, as do the project's own checks. Open is electrical: 12 pins over the 0.32 ns slew limit at SS (9 at TT, 10 at FF) on one net of 27 loads spread over 68 um, whose driver is already of the fastest threshold voltage. The open items below say what is still missing.

## Targets and results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Clock, functional mode | 1.111 ns (900 MHz) | sign-off setup WNS +11.3 ps at SS after the in-place ECO (-21.6 ps before it), +189.1 ps at TT; outputs +265.2 ps; hold +19.2 ps at SS and +4.1 ps at FF | f7819f5, ECO 065c877, `route-10` |
| Clock, scan shift | 10 ns | sign-off setup +4.89 ns at SS; hold +4.1 ps at FF | f7819f5, ECO 065c877, `route-10` |
| Sustained throughput | at most 5 cycles per match | 3.433 cycles per match (4 engines) | 2bd3e0b, bench `test=workload` |
| Throughput at 3 and 6 engines | scales with engines | 4.422 and 2.656 cycles per match | b0af209, `make throughput` |
| Uncontended hop, every bank | at most 8 cycles | 5 cycles at each of the 8 banks | 2bd3e0b, bench `test=hop` |
| Setup slack per bank, request and return | no miss | worst +14.0 ps over the request and return paths of the 8 banks (SS, `make bank_slack`, passes; `route-9`: +15.4 ps) | f7819f5, ECO 065c877, `route-10` |
| Cells | about 50,000 (ceiling 100,000) | 49,403 at synthesis, 51,949 placed, 64,372 routed (45,485 logic cells by sign-off's count) | aa01f02, f7819f5, ECO 065c877, `route-10` |
| SLVT share | at most 25% of cells | 0.7% (434 of 64,372) routed | f7819f5, ECO 065c877, `route-10` |
| Starting utilization | 50% of the area left after macros and halos | 0.500, outline 339.66 x 84.288 um (aspect 4.03); 0.629 of the rows routed in `route-8`, fill left out | aa01f02, a0b2460, ECO 065c877, `route-8` |
| Routing | no overflow, no violation | global route 0 overflow; detailed route 0 violations after 19 passes, 65 minutes on 14 threads (`route-9`: 7 markers after 13 passes, `route-8`: 45); sign-off's routing check passes; no antenna violation | f7819f5, ECO 065c877, `route-10` |
| Setup and hold, both modes, SS and FF, 5% OCV | no violation | pass after the in-place ECO: setup +11.3 ps at SS, hold +4.1 ps at FF | f7819f5, ECO 065c877, `route-10` |
| Clock tree and electrical limits | clock-pin slew at most 60 ps at TT, port registers within 5% of the period, Liberty slew and capacitance | clock-pin slew 50.2 ps at TT, passes (the project's `make clock_slew` reads every tree pin and passes, worst 54.2 ps at TT at `clock_split15703/A`); port skew 36.8 ps at SS, 26.7 at TT, 20.6 at FF, pass (limit 55.6); slew fails on one net, `net10797`: 12 pins at SS, worst 0.3571 ns against 0.32, 9 at TT and 10 at FF; capacitance passes | f7819f5, ECO 065c877, `route-10` |
| Static IR drop per rail | at most 3% | 2.05% on VSS, 2.79% on VDD, worst at the bin table macro `u_bin_a` | f7819f5, ECO 065c877, `route-10` |
| DRC and LVS | no class of error beyond a stock block's | DRC passes: no marker beyond the rules that stock blocks break too (the deck ran on 62 of the die's 306 windows, as sign-off draws them; the others were not checked); LVS passes (no short, no open) | f7819f5, ECO 065c877, `route-10` |
| Scan chains | every flip-flop on 16 chains, flush passes | 10,486 flip-flops on 16 chains of 655 and 656, both ends of each at the east edge, stitched by location; flush passes on the final netlist | f7819f5, ECO 065c877, `route-10` |
| Testbench, coverage, mutants | signoff bars | 11 runs pass; lines 98.66%, branches 98.10%; mutants 96.7% and 95% (survivors 14 and 94, see runs/mutants-1.rst) | 4cf3063, `route-4` |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL with `route-9`'s pending rows (25 pass; routing, drc and lvs failed only on those rows, electrical on the slew misses); with signoff/pending rewritten for the run, SIGNOFF OPEN (27 pass; open: electrical), recorded in runs/signoff.csv | f7819f5, ECO 065c877, `route-10` |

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
| `make final` | Scan stitching, clock tree (with its free leaves balanced to their mean arrival within 40 um, and the tree builder's doubled-spacing rule taken off every clock net), repair at SS and FF, global route with a 50 ps setup margin and slew and capacitance 30% and 20% inside their limits, then slew repaired again 40% inside the limit and hold after it (`flow/route_slew.tcl`), judged before detailed routing, detailed route (at most 30 iterations, on 14 threads), the router marker repair (`flow/clean.tcl`, off unless `TMU_CLEAN_ROUTE=1`: the nets at and beside each marker that the detailed route left are routed again, with the rest of the routed block held), fill, GDS into build/backend/ (`route-9`, with at most 12 iterations and without the second slew repair, took 1 hour 35 minutes from the clock tree: 38 minutes to the end of global routing on 8 threads, 54 minutes in detailed routing on 14; `route-10` took 1 hour 35 minutes from the global route's start to the ECO's database, 65 minutes of it in detailed routing; the regroup of the scan chains by clock leaf of `route-7` stays in `flow/scan_regroup.tcl`, off unless `TMU_SCAN_REGROUP=1`) |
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

- Slew after routing: `route-10`'s extracted wires put 12 pins at SS (9 at TT, 10 at FF) over Liberty's 0.32 ns, all on `net10797`, which a `BUFx5` of the fastest threshold voltage drives to 27 loads over x = 190 to 258 um (worst 0.3571 ns). The in-place ECO cannot swap that driver, and its routed repair (`TMU_ECO_ROUTE=1`), which could resize or buffer, has stopped with DRT-1231 on every database so far. The second slew repair at global routing (`flow/route_slew.tcl`) cleared `route-9`'s three nets but not this one, which the resizer left at 245 ps on the global route, above the hook's 40% margin (read afterwards by a scratch script, not in the repository). Without the hold repair after it, that hook cost 14 to 26 ps of hold at global routing (to -7.5 ps at SS, -10.3 ps at FF, in a run stopped before detailed routing finished).
- Routing is clean in `route-10` (0 violations after 19 passes), where `route-9` stopped after 13 passes with 7 markers and `route-8` with 45. What cleared them was taking the clock tree builder's doubled-spacing rule off every clock net and letting the router run its later passes; the rule came off the trunk's nets as well, and the flow has no crosstalk analysis that would show what the wider spacing had bought there. The marker repair stage (`flow/clean.tcl`) stays in the flow, off (`TMU_CLEAN_ROUTE=0`): run in a router session of its own on `route-8`, it computed pin access again and made thousands of violations (`runs/route-8.rst`).
- `route-7`'s changes (the scan chains regrouped by clock leaf, a 30 um balance span, an 80 ps setup margin at global routing) routed worse (138 markers) and missed port skew and clock-pin slew, so the flow went back to `route-6`'s settings; the regroup stays in `flow/scan_regroup.tcl`, off. Which of the three changes cost the route was not isolated.
- The dispatch cluster sits at the west edge because one reset net of 211 loads, held whole from the resizer during global placement, ties it to the reset flip-flops beside the west banks. A placement trial that leaves the held reset nets out of the placer's wire model moved it 120 um east and gave the dispatch loop +82 ps after placement, but did not relieve the congestion. It is not in the flow yet (`runs/route-4.rst`).
- Timing after routing: the ECO's threshold-voltage swaps met setup on `route-10` (+11.3 ps at SS after 33 swaps; the route lost 72 ps against the global route's estimate). Hold at FF passes by 4.1 ps.
- Clock tree: sign-off's port skew (36.8 ps at SS) and clock-pin slew (50.2 ps at TT) pass, and the project's slew check at every tree pin passes at TT (54.2 ps at `clock_split15703/A`, which read 81.8 ps in `route-8`). Two trials of a tighter leaf balance, run by hand and not in the flow, are recorded in `runs/route-9.rst`; the first would have missed port skew.
- DRC and LVS pass on `route-10`. Sign-off's DRC runs its deck on a draw of 62 of the die's 306 windows; the others were not checked in these runs.
- Power grid: passes IR (2.05% VSS, 2.79% VDD).
- The kit has one set of extraction rules, so the SPEF of both corners carries the same RC.
- CI passed on clean clones of commits c286b05 and 37b8fd2 with an empty home directory (`6 passed, 0 failed` each), in about 17 to 25 minutes each on 7 cores; the later commits change only the README and the run record.

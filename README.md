# ENAMEL-TMU

ENAMEL-TMU is the MPI tag-matching engine of an HPC NIC. It matches message headers from the receive packet parser against posted receives from the host command engine, keeps unexpected messages and unmatched posts in per-communicator lists in a pool of 2,048 entries, and returns one completion per post, in posting order, to the completion-queue writer. It is one flat ASAP7 block, `enamel_tmu`, with one 900 MHz clock, four list-walk engines and 20 SRAM macros, laid out as a 4:1 strip.

![Routed layout](runs/routed.png)

The picture shows the routed block (run `route-11`, `make picture_final` on its ECO database): the 16 bank macros in one row along the north edge, the bin tables in the middle of the south band and the completion-window regfiles at its east end, with the wires of M2 to M9 over them and the standard cells. `runs/placed.png` shows the placed block of run `place-4`.

The block is **signed off**: the full sign-off run on the ECO database of run `route-11` printed `SIGNOFF PASS` (29 checks pass, 5 not applicable) with nothing pending, and the project's own checks pass on it. `make signoff` from a clean checkout of commit 3f5059e rebuilt the same database in 3 hours (8 cores, 14 for detailed routing) and printed `SIGNOFF PASS` and `8 passed, 0 failed`, with every sign-off figure equal to the recorded run's (`runs/route-11.rst`). Run `route-10` (`runs/route-10.rst`) took the frozen netlist from `route-5`'s placement and scan chains through the flow at commit f7819f5 to a detailed route with 0 violations; its in-place ECO met setup, and one net was left over the slew limit. Run `route-11` (`runs/route-11.rst`) is the ECO stage of commit f53b995 on `route-10`'s final database: after the same threshold-voltage swaps it split that net's 23 far loads onto a new buffer and routed the 2 changed nets again, with 0 router violations after 6 passes in 18.5 minutes, 0 pins over the slew limit and the slack unchanged. The open items below list what is known to be weak.

## Targets and results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Clock, functional mode | 1.111 ns (900 MHz) | sign-off setup WNS +11.3 ps at SS after the ECO (-21.6 ps before it), +189.1 ps at TT; outputs +265.2 ps; hold +19.2 ps at SS and +4.1 ps at FF | f7819f5, ECO f53b995, `route-11` |
| Clock, scan shift | 10 ns | sign-off setup +4.89 ns at SS; hold +4.1 ps at FF | f7819f5, ECO f53b995, `route-11` |
| Sustained throughput | at most 5 cycles per match | 3.433 cycles per match (4 engines) | 2bd3e0b, bench `test=workload` |
| Throughput at 3 and 6 engines | scales with engines | 4.422 and 2.656 cycles per match | b0af209, `make throughput` |
| Uncontended hop, every bank | at most 8 cycles | 5 cycles at each of the 8 banks | 2bd3e0b, bench `test=hop` |
| Setup slack per bank, request and return | no miss | worst +12.8 ps over the request and return paths of the 8 banks, on bank 0's request (SS, `make bank_slack`, passes; `route-10`: +14.0 ps) | f7819f5, ECO f53b995, `route-11` |
| Cells | about 50,000 (ceiling 100,000) | 49,403 at synthesis, 51,949 placed, 64,373 routed (45,485 logic cells by sign-off's count) | aa01f02, f7819f5, ECO f53b995, `route-11` |
| SLVT share | at most 25% of cells | 0.7% (434 of 64,373) routed | f7819f5, ECO f53b995, `route-11` |
| Starting utilization | 50% of the area left after macros and halos | 0.500, outline 339.66 x 84.288 um (aspect 4.03); 0.629 of the rows routed in `route-8`, fill left out | aa01f02, a0b2460, ECO 065c877, `route-8`; the outline check passes on `route-11` |
| Routing | no overflow, no violation | global route 0 overflow; detailed route 0 violations after 19 passes, 65 minutes on 14 threads (`route-10`; `route-9`: 7 markers after 13 passes, `route-8`: 45); the ECO's route of its 2 changed nets 0 violations after 6 passes; sign-off's routing check passes (0 of 65,926 nets open, 0 shorts); no antenna violation | f7819f5, ECO f53b995, `route-11` |
| Setup and hold, both modes, SS and FF, 5% OCV | no violation | pass after the ECO: setup +11.3 ps at SS, hold +4.1 ps at FF | f7819f5, ECO f53b995, `route-11` |
| Clock tree and electrical limits | clock-pin slew at most 60 ps at TT, port registers within 5% of the period, Liberty slew and capacitance | clock-pin slew 50.2 ps at TT, passes (the project's `make clock_slew` reads every tree pin and passes, worst 54.2 ps at TT at `clock_split15703/A`); port skew 36.8 ps at SS, 26.7 at TT, 20.6 at FF, pass (limit 55.6); slew passes, 0 pins over, worst 0.2991 ns at SS against 0.32 (`route-10`: 12 pins over on `net10797`, which the ECO split); capacitance passes, worst 13.72 fF against 23.04 | f7819f5, ECO f53b995, `route-11` |
| Static IR drop per rail | at most 3% | 2.05% on VSS, 2.79% on VDD, worst at the bin table macro `u_bin_a` | f7819f5, ECO f53b995, `route-11` |
| DRC and LVS | no class of error beyond a stock block's | DRC passes: no marker beyond the rules that stock blocks break too (the deck ran on 62 of the die's 306 windows, as sign-off draws them; 11 more draws, `--seed 2` to `12`, also passed, and the 12 draws covered 208 windows, 133 of the 136 in the standard-cell band; the other 98 were not checked); LVS passes (no short, no open) | f7819f5, ECO f53b995, `route-11` |
| Scan chains | every flip-flop on 16 chains, flush passes | 10,486 flip-flops on 16 chains of 655 and 656, both ends of each at the east edge, stitched by location; flush passes on the final netlist | f7819f5, ECO f53b995, `route-11` |
| Testbench, coverage, mutants | signoff bars | 11 runs pass; lines 98.66%, branches 98.10%; mutants 96.7% and 95% (survivors 14 and 94, see runs/mutants-1.rst); the same figures in `route-11`'s sign-off run | 4cf3063, `route-4`; f53b995, `route-11` |
| Full sign-off run | SIGNOFF PASS | SIGNOFF PASS: 29 pass, 5 not applicable (frozen, antenna, rebuilt, levels, faults), signoff/pending empty; figures recorded in runs/signoff.csv (`route-10`: SIGNOFF OPEN, 27 pass, open: electrical). `make signoff` from a clean checkout of 3f5059e: SIGNOFF PASS (lock not applicable outside the project's checkout), `8 passed, 0 failed` | f7819f5, ECO f53b995, `route-11` |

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
| `make eco` | The timing ECO on the final database, with its own report and GDS (flow variant `eco`), which sign-off and the project's own checks read by default (`SIGNED_VARIANT=base` reads the database as routed). It swaps cells on failing setup paths, and the drivers of pins over the slew limit, to their twins of another threshold voltage, which keep every wire (`flow/eco_vt.tcl`), and undoes swaps on failing hold paths. Where the swaps leave pins over the slew limit, it moves the loads of each such net that are above 75% of the limit to a new buffer at their centre (`flow/eco_slew.tcl`), repairs timing if the swaps left it failing, legalizes the new cells with every other cell held, takes the wires off the changed nets and routes them again; a router stop on DRT-1231 takes the named pin's net off too and starts the route again. `TMU_ECO_ROUTE=0` stops after the swaps |
| `make signoff` | `make final` and `make eco`, then `signoff run signoff/enamel_tmu.toml` on every check in both modes, the four-state reset simulation, the scan flush on the final netlist, the floorplan, chain and SLVT check on the final database with its own failure, the per-bank slack table, and the clock slew at every clock-tree pin with its own failure, with a count at the end (about 3 hours from a clean checkout) |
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

## Open items and known weaknesses

- Slew after routing: the second slew repair at global routing (`flow/route_slew.tcl`) leaves some nets above its 40% margin (the resizer left `net10797` at 245 ps on `route-10`'s global route, read by a scratch script, not in the repository), and the route took that net to 357 ps. The ECO's split repaired it on `route-11`; the worst pin of the block is now 20.9 ps inside the limit at SS (`_60782_/A1`), so a later route may put other nets over it, which the ECO then splits the same way. The ECO's retry on DRT-1231 did not run in `route-11` (no stop came), so it is not shown to work in that stage. Without the hold repair after it, the global-routing hook cost 14 to 26 ps of hold at global routing (to -7.5 ps at SS, -10.3 ps at FF, in a run stopped before detailed routing finished).
- Routing is clean in `route-10` (0 violations after 19 passes), where `route-9` stopped after 13 passes with 7 markers and `route-8` with 45. What cleared them was taking the clock tree builder's doubled-spacing rule off every clock net and letting the router run its later passes; the rule came off the trunk's nets as well, and the flow has no crosstalk analysis that would show what the wider spacing had bought there. The marker repair stage (`flow/clean.tcl`) stays in the flow, off (`TMU_CLEAN_ROUTE=0`): run in a router session of its own on `route-8`, it computed pin access again and made thousands of violations (`runs/route-8.rst`).
- `route-7`'s changes (the scan chains regrouped by clock leaf, a 30 um balance span, an 80 ps setup margin at global routing) routed worse (138 markers) and missed port skew and clock-pin slew, so the flow went back to `route-6`'s settings; the regroup stays in `flow/scan_regroup.tcl`, off. Which of the three changes cost the route was not isolated.
- The dispatch cluster sits at the west edge because one reset net of 211 loads, held whole from the resizer during global placement, ties it to the reset flip-flops beside the west banks. A placement trial that leaves the held reset nets out of the placer's wire model moved it 120 um east and gave the dispatch loop +82 ps after placement, but did not relieve the congestion. It is not in the flow yet (`runs/route-4.rst`).
- Timing after routing: the ECO's threshold-voltage swaps met setup on `route-10` and `route-11` (+11.3 ps at SS after 33 swaps; the route lost 72 ps against the global route's estimate). Hold at FF passes by 4.1 ps, the smallest margin of the block, below the flow's own 10 ps repair margin (not a limit of the specification).
- Clock tree: sign-off's port skew (36.8 ps at SS) and clock-pin slew (50.2 ps at TT) pass, and the project's slew check at every tree pin passes at TT (54.2 ps at `clock_split15703/A`, which read 81.8 ps in `route-8`). Two trials of a tighter leaf balance, run by hand and not in the flow, are recorded in `runs/route-9.rst`; the first would have missed port skew.
- DRC and LVS pass on `route-10` and `route-11`. Sign-off's DRC runs its deck on a draw of 62 of the die's 306 windows. Twelve draws on `route-11` covered 208 windows, nearly all of the standard-cell band but 45 of the 136 over the macro row; the other 98 windows were not checked.
- Power grid: passes IR (2.05% VSS, 2.79% VDD).
- The kit has one set of extraction rules, so the SPEF of both corners carries the same RC.
- Stage keys: synthesis writes each cell's source path into the netlist (`src` attributes), so the key of every later stage depends on the checkout's path, and a checkout at another path rebuilds every stage. The netlists of two checkouts at different paths differ only in those attributes, and their placed databases hold the same cells at the same places on the same nets (compared by a scratch script, not in the repository).
- Not examined: in a clock tree trial of `route-9`'s record, the repair stage printed 684 inserted hold buffers while its database held 6,959 cells named `hold*`; and the trials' scratch script found 536 registers on port paths where sign-off counts 569.
- CI passed on clean clones of commits 3f5059e and de7f317 with an empty home directory (`6 passed, 0 failed` each), in 17 and 20 minutes on 7 cores; the later commits change only the README.

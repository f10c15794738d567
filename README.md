# ENAMEL-TMU

ENAMEL-TMU is the MPI tag-matching engine of an HPC NIC. It matches message headers from the receive packet parser against posted receives from the host command engine, keeps unexpected messages and unmatched posts in per-communicator lists in a pool of 2,048 entries, and returns one completion per post, in posting order, to the completion-queue writer. It is one flat ASAP7 block, `enamel_tmu`, with one 900 MHz clock, four list-walk engines and 20 SRAM macros, laid out as a 4:1 strip.

![Routed layout](runs/routed.png)

The picture shows the routed block (run `route-8`, `make picture_final` on its ECO database): the 16 bank macros in one row along the north edge, the bin tables in the middle of the south band and the completion-window regfiles at its east end, with the wires of M2 to M9 over them and the standard cells. `runs/placed.png` shows the placed block of run `place-4`.

The block is **not signed off**. Run `route-8` (`runs/route-8.rst`) took the frozen netlist from `route-5`'s placement and scan chains through `route-6`'s flow again (clock tree with a 40 um leaf balance, scan chains as stitched by location, a 50 ps setup margin at global routing), which rebuilt `route-6`'s databases figure for figure: 45 router markers after 13 passes of detailed routing. The new marker repair stage, which routes the nets at and beside each marker again, was tried on them and made 9,155 and then 3,835 violations in a router session of its own; it was stopped and is off. The in-place ECO's 166 threshold-voltage swaps then met setup (+11.6 ps at SS) and slew. Its full sign-off run, with signoff/pending rewritten for it, printed `SIGNOFF OPEN`: 25 checks pass. Slack, clocks (port skew and clock-pin slew), electrical, IR drop, power, equivalence and the bench pass; routing (45 markers), drc (8 markers of 2 rules at the router's markers) and lvs (the router's 7 shorts) are open, and the project's own clock slew check fails on 2 tree pins. The open items below say what is still missing.

## Targets and results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Clock, functional mode | 1.111 ns (900 MHz) | sign-off setup WNS +11.6 ps at SS after the in-place ECO (-28.3 ps before it), +173.7 ps at TT; outputs +270.5 ps; hold +16.5 ps at SS and +2.6 ps at FF | a0b2460, ECO 065c877, `route-8` |
| Clock, scan shift | 10 ns | sign-off setup +4.92 ns at SS; hold +2.6 ps at FF | a0b2460, ECO 065c877, `route-8` |
| Sustained throughput | at most 5 cycles per match | 3.433 cycles per match (4 engines) | 2bd3e0b, bench `test=workload` |
| Throughput at 3 and 6 engines | scales with engines | 4.422 and 2.656 cycles per match | b0af209, `make throughput` |
| Uncontended hop, every bank | at most 8 cycles | 5 cycles at each of the 8 banks | 2bd3e0b, bench `test=hop` |
| Setup slack per bank, request and return | no miss | request and input +12.3 ps at bank 1 (worst), +17.4 to +158.2 ps at the others; return +21.5 ps at bank 3 (worst), +115.4 to +187.0 ps at the others (SS, `make bank_slack`, passes) | a0b2460, ECO 065c877, `route-8` |
| Cells | about 50,000 (ceiling 100,000) | 49,403 at synthesis, 51,949 placed, 64,032 routed (45,485 logic cells by sign-off's count) | aa01f02, a0b2460, ECO 065c877, `route-8` |
| SLVT share | at most 25% of cells | 0.7% (457 of 64,032) routed | a0b2460, ECO 065c877, `route-8` |
| Starting utilization | 50% of the area left after macros and halos | 0.500, outline 339.66 x 84.288 um (aspect 4.03); 0.629 of the rows routed, fill left out | aa01f02, a0b2460, ECO 065c877, `route-8` |
| Routing | no overflow, no violation | global route 0 overflow; detailed route stopped after 13 passes with 45 router markers (12 shorts) at x = 172 to 252 um in the south band, 2 hours 29 minutes on 14 threads; the marker repair stage did not converge and is off; no antenna violation | a0b2460, ECO 065c877, `route-8` |
| Setup and hold, both modes, SS and FF, 5% OCV | no violation | pass after the in-place ECO: setup +11.6 ps at SS, hold +2.6 ps at FF | a0b2460, ECO 065c877, `route-8` |
| Clock tree and electrical limits | clock-pin slew at most 60 ps at TT, port registers within 5% of the period, Liberty slew and capacitance | clock-pin slew 48.2 ps at TT, passes (the project's `make clock_slew` reads every tree pin and fails on 2 of 18,725, worst 81.8 ps at `clock_split15703/A`); port skew 35.1 ps at SS, 29.0 at TT, 26.2 at FF, pass (limit 55.6); slew passes at every corner (worst 0.3199 ns at SS against 0.32); capacitance passes | a0b2460, ECO 065c877, `route-8` |
| Static IR drop per rail | at most 3% | 2.05% on VSS, 2.79% on VDD, worst at the bin table macro `u_bin_a` | a0b2460, ECO 065c877, `route-8` |
| DRC and LVS | no class of error beyond a stock block's | DRC fails on 8 markers of 2 rules (M4.AUX.3, M6.S.1) at the router's markers; LVS fails on the router's 7 shorts | a0b2460, ECO 065c877, `route-8` |
| Scan chains | every flip-flop on 16 chains, flush passes | 10,486 flip-flops on 16 chains of 655 and 656, both ends of each at the east edge, stitched by location; flush passes on the final netlist | a0b2460, ECO 065c877, `route-8` |
| Testbench, coverage, mutants | signoff bars | 11 runs pass; lines 98.66%, branches 98.10%; mutants 96.7% and 95% (survivors 14 and 94, see runs/mutants-1.rst) | 4cf3063, `route-4` |
| Full sign-off run | SIGNOFF PASS | SIGNOFF FAIL with `route-7`'s pending rows (23 pass; electrical, clocks, drc and record failed on rows and records of `route-7`); with signoff/pending rewritten for the run, SIGNOFF OPEN (25 pass; open: routing, drc, lvs), recorded in runs/signoff.csv | a0b2460, ECO 065c877, `route-8` |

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
| `make final` | Scan stitching, clock tree (with its free leaves balanced to their mean arrival within 40 um), repair at SS and FF, global route with a 50 ps setup margin and slew and capacitance 30% and 20% inside their limits (judged before detailed routing), detailed route (at most 12 iterations, on 14 threads), the router marker repair (`flow/clean.tcl`, off unless `TMU_CLEAN_ROUTE=1`: the nets at and beside each marker that the detailed route left are routed again, with the rest of the routed block held), fill, GDS into build/backend/ (`route-8` took about 3 hours 10 minutes: 37 minutes to the end of global routing on 8 threads, 2.5 hours in detailed routing on 14; the regroup of the scan chains by clock leaf of `route-7` stays in `flow/scan_regroup.tcl`, off unless `TMU_SCAN_REGROUP=1`) |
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

- Routing: `route-8`'s detailed route stops after 13 passes with 45 markers, all in the south band at x = 172 to 252 um, 36 of them at x = 200 to 240 um, where the crossbar and the engines sit with their clock gates' delay chains and hold buffers, and the M6 markers lie against the landing pads of the grid's via stacks from M5 to M8 (`route-7`: 138; `route-5`: 33; `route-4`: 43). The marker repair stage (`flow/clean.tcl`) routes the nets at and beside each marker again; run in a router session of its own it computed pin access again, made 9,155 and then 3,835 violations, and stopped with DRT-1231 on the scan input pin where `route-6`'s routed ECO had stopped, so it is off (`TMU_CLEAN_ROUTE=0`). On the kit's `gcd` example the same repair, run inside the session of the first detailed route, kept every other net's wires but left the markers that the route's own later passes clear. 17 of the 45 markers name one of 11 clock nets of the gate clones there, each with the tree builder's non-default rule of doubled spacing (480 of the 3,912 clock nets carry one): building the tree without that rule below the trunk is the next change. A trial without it on any clock net, run by hand through global routing, met +50.0 ps setup at SS and +4.0 ps hold at FF there (`route-8`: +41.8 and -0.3 ps); the spacing it saves shows only in detailed routing (`runs/route-8.rst`). Beyond it remain the route's later passes (`route-2`: 43 markers after 12 iterations, 2 after 30, about 2.5 hours more) or less crowding there: the crossbar and engines placed in the middle of the bank row, fenced with their select logic, or fewer supply via stacks from M5 to M8 in the south band (`runs/route-4.rst`, `runs/route-7.rst`, `runs/route-8.rst`).
- `route-7`'s changes (the scan chains regrouped by clock leaf, a 30 um balance span, an 80 ps setup margin at global routing) routed worse (138 markers) and missed port skew and clock-pin slew, so the flow went back to `route-6`'s settings; the regroup stays in `flow/scan_regroup.tcl`, off. Which of the three changes cost the route was not isolated.
- The dispatch cluster sits at the west edge because one reset net of 211 loads, held whole from the resizer during global placement, ties it to the reset flip-flops beside the west banks. A placement trial that leaves the held reset nets out of the placer's wire model moved it 120 um east and gave the dispatch loop +82 ps after placement, but did not relieve the congestion. It is not in the flow yet (`runs/route-4.rst`).
- Timing after routing: the ECO's threshold-voltage swaps met setup on `route-8` (+11.6 ps at SS after 166 swaps; the route had lost 70 ps against the global route's estimate) and slew (worst 0.3199 ns at SS against 0.32, a margin of 0.1 ps). They cannot repair slew on long nets whose drivers are already of the fastest kind, as `route-7`'s 43 pins showed. The ECO's routed repair, which would resize or buffer, runs only with `TMU_ECO_ROUTE=1`, and its router has stopped with DRT-1231 on every database so far, in a session of its own like the marker repair's.
- Clock tree: sign-off's port skew (35.1 ps at SS) and clock-pin slew (48.2 ps at TT) pass. The project's own slew check at every tree pin fails on 2 of 18,725 at TT: 81.8 ps at `clock_split15703/A`, a leaf node fed by a balance repeater 31 um away, and 61.5 ps at `clock_repeater15629/A`. A faster threshold voltage on the first one's driver brings it only to 79.8 ps (tried in STA on `route-6`'s ECO database, whose figures `route-8` repeats; not in the flow), so it needs a repeater or a shorter balance reach, which `route-7`'s 30 um span did not give.
- DRC and LVS: the 8 DRC markers and the 7 LVS shorts lie at the router's markers.
- Power grid: passes IR (2.05% VSS, 2.79% VDD).
- The kit has one set of extraction rules, so the SPEF of both corners carries the same RC.
- CI passed on clean clones of commits 4624417 and 095838e with an empty home directory (`6 passed, 0 failed` each), in about 17 to 18 minutes each on 7 cores; the later commit changes only this line.

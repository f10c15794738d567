# ENAMEL-TMU

ENAMEL-TMU is the MPI tag-matching engine of an HPC NIC. It matches message headers from the receive packet parser against posted receives from the host command engine, keeps unexpected messages and unmatched posts in per-communicator lists in a pool of 2,048 entries, and returns one completion per post, in posting order, to the completion-queue writer. It is one flat ASAP7 block, `enamel_tmu`, with one 900 MHz clock, four list-walk engines and 20 SRAM macros, laid out as a 4:1 strip.

![Routed layout](runs/routed.png)

The picture shows the routed block (run `route-4`, `make picture_final`): the 16 bank macros in one row along the north edge, the bin tables in the middle of the south band and the completion-window regfiles at its east end, with the wires of M2 to M9 over them and the standard cells. `runs/placed.png` shows the placed block of run `place-4`.

The block is **not signed off**. Run `route-4` took it through detailed routing (stopped after 12 iterations with 43 router markers), fill and GDS, and the full sign-off run on that database printed `SIGNOFF OPEN`: 22 checks pass, and routing, DRC, LVS, slack, clocks, electrical and IR drop fail. signoff/pending lists each miss with its figure, and the open items below say what is still missing.

Run `route-5` (`runs/route-5.rst`) takes the same netlist through a new power grid, new scan chains and a new clock tree, with a setup margin of 50 ps in the repair after global routing. Its global route has no overflow and meets setup by 4.9 ps at SS; detailed routing had not finished when these figures were written, so no sign-off check has read it, and every measured figure in the table below is still `route-4`'s.

## Targets and results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Clock, functional mode | 1.111 ns (900 MHz) | sign-off setup WNS -72.6 ps at SS (256 of 22,439 endpoints, -5.2 ns in all), +136 ps at TT; `scan_out[14]` output -81.1 ps at SS; hold WNS -19.7 ps at FF (94 endpoints) and -3.9 ps at SS; no ECO yet | 4cf3063, `route-4` |
| Clock, scan shift | 10 ns | sign-off setup +5.0 ns at SS; hold as in functional mode (-19.7 ps at FF, -3.9 ps at SS) | 4cf3063, `route-4` |
| Sustained throughput | at most 5 cycles per match | 3.433 cycles per match (4 engines) | 2bd3e0b, bench `test=workload` |
| Throughput at 3 and 6 engines | scales with engines | 4.422 and 2.656 cycles per match | b0af209, `make throughput` |
| Uncontended hop, every bank | at most 8 cycles | 5 cycles at each of the 8 banks | 2bd3e0b, bench `test=hop` |
| Setup slack per bank, request and return | no miss | request -72.6 ps at bank 0, +34.8 to +177.1 ps at banks 1 to 7; return +119.4 to +294.1 ps (SS, `make bank_slack`) | 520b5f9, `route-4` |
| Cells | about 50,000 (ceiling 100,000) | 49,403 at synthesis, 51,954 placed, 61,847 routed (45,485 logic cells by sign-off's count) | c160b06, `place-4`; 4cf3063, `route-4` |
| SLVT share | at most 25% of cells | 0.1% (26 cells) placed; 0.5% (290 of 61,847) routed | c160b06, `place-4`; 4cf3063, `route-4` |
| Starting utilization | 50% of the area left after macros and halos | 0.500, outline 339.66 x 84.288 um (aspect 4.03); 0.599 of the rows routed, fill left out | c160b06, `place-4`; 4cf3063, `route-4` |
| Routing | no overflow, no violation | global route 0 overflow; detailed route stopped after 12 iterations with 43 router markers (sign-off counts 36 and 10 shorts) at x = 167 to 240 um, 3 hours on 12 threads; no antenna violation | ce052d5, `route-2`; 6da5b7c, `route-4` |
| Setup and hold, both modes, SS and FF, 5% OCV | no violation | fail at SS and FF, see the two clock rows | 4cf3063, `route-4` |
| Clock tree and electrical limits | clock-pin slew at most 60 ps at TT, port registers within 5% of the period, Liberty slew and capacitance | clock-pin slew 154.4 ps on 215 of 10,486 pins (the project's `scripts/clock_slew.tcl`, which reads every tree pin, finds 214.9 ps and 715 of 12,953 pins over); port skew 83.5 ps (limit 55.6) on 2 of 563 port registers; slew over 0.32 ns on 167 pins at SS; 98.9 fF on one scan output buffer (limit 92.2) | 4cf3063, `route-4`; c63762d for the own check |
| Static IR drop per rail | at most 3% | 5.48% on VSS, 3.95% on VDD, worst at the bin table macro `u_bin_a` | 4cf3063, `route-4` |
| DRC and LVS | no class of error beyond a stock block's | DRC fails: 124 M6.W.2 (M6 pads of the grid's M5-to-M8 via stacks, 62 of 306 windows drawn) and 8 M4 markers at the router's markers; LVS fails on the router's 6 shorts | 4cf3063, `route-4` |
| Scan chains | every flip-flop on 16 chains, flush passes | 10,486 flip-flops on 16 chains of 655 and 656; flush passes on the final netlist and fails on a cut chain | 4cf3063, `route-4` |
| Testbench, coverage, mutants | signoff bars | 11 runs pass; lines 98.66%, branches 98.10%; mutants 96.7% and 95% (survivors 14 and 94, see runs/mutants-1.rst) | 4cf3063, `route-4` |
| Full sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 22 pass (the record check among them); routing, drc, lvs, slack, clocks, electrical and ir fail, each in signoff/pending (SIGNOFF FAIL before the rows were written) | 59567b3, `route-4` |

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
| `make final` | Scan stitching, clock tree, repair at SS and FF, global route with a 50 ps setup margin (judged before detailed routing), detailed route (at most 12 iterations, on 14 threads), fill, GDS into build/backend/ (`route-4` took about 4.5 hours, 3 of them in detailed routing on 12 threads) |
| `make eco` | A timing ECO on the routed database, with its own report and GDS (flow variant `eco`); `SIGNED_VARIANT=eco` makes sign-off and the project's own checks read it. On the database of `route-4` its repair met setup and hold, and its router then stopped with DRT-1231 (no access point for one unchanged flop's scan enable pin) in two whole runs, so no ECO database exists |
| `make signoff` | `make final`, then `signoff run signoff/enamel_tmu.toml` on every check in both modes, the four-state reset simulation, the scan flush on the final netlist, the floorplan, chain and SLVT check on the final database with its own failure, the per-bank slack table, and the clock slew at every clock-tree pin with its own failure, with a count at the end |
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

- Routing: `route-4`'s detailed route stops after 12 iterations with 43 markers (36 markers and 10 shorts by sign-off's count), all in the south band at x = 167 to 240 um, where about 1,500 nets cross the middle, 800 to 900 of them the buses of banks 0 to 3 on their way to the crossbar and engines near x = 240 um. `route-2`'s reports show that 30 iterations leave 2, about 6 hours on 8 threads. `route-5` keeps the same placement settings and routes on 14 threads; the next placement should bring the crossbar and engines to the middle of the bank row. `runs/route-3.rst` and `runs/route-4.rst` give the measurements.
- The dispatch cluster sits at the west edge because one reset net of 211 loads, held whole from the resizer during global placement, ties it to the reset flip-flops beside the west banks. A placement trial that leaves the held reset nets out of the placer's wire model moved it 120 um east and gave the dispatch loop +82 ps after placement, but did not relieve the congestion. It is not in the flow yet (`runs/route-4.rst`).
- Timing after routing: `route-4` missed setup by 72.6 ps at SS on the engine-to-bank request paths of the west banks (bank 0 misses in the per-bank table), by 81.1 ps at `scan_out[14]`, and hold by 19.7 ps at FF at the bank macros' write data. The ECO stage repairs such a database on its extracted wires, but its router stopped twice with DRT-1231 on a pin whose cell and net the ECO had not touched, and the cause is not found (`runs/route-4.rst`). `route-5` therefore repairs after global routing with a 50 ps setup margin; hold keeps 10 ps, so a hold miss after routing has no repair yet.
- Power grid: `route-4` failed M6.W.2 on 124 pads of its M5-to-M8 via stacks (1.19 um against 0.64 um) and IR drop (5.48% on VSS, 3.95% on VDD against 3%). `route-5`'s grid has 0.51 um pads, M8 straps across the bin tables and regfiles and denser M5 over them; a static estimate of our own puts its drop at 0.37 (VSS) and 0.61 (VDD) of the old grid's, which sign-off has not yet measured.
- Clock tree: `route-4`'s clock-pin slew reaches 154.4 ps at TT on 215 pins against 60 ps, and two port registers of bank 1 are 83.5 ps from the mean arrival against 55.6 ps. `route-5`'s tree clones the clock gates by region, keeps leaves within 20 um and splits every tree net wider than 30 um; its worst clock net has 68.4 ps in placement estimates at SS (209.4 ps for `route-4`'s tree by the same measure). Three bank tap nets still exceed 60 ps there, because the taps' repeaters start from the channel registers and not from the gate's delay chain. The new tree is slower and less even: its free registers arrive from 456 to 607 ps, and the repair after it inserted 2,633 hold buffers.
- The kit has one set of extraction rules, so the SPEF of both corners carries the same RC.
- CI passed on a clean clone of commit f4cce05 with an empty home directory (`6 passed, 0 failed`), in about 32 minutes on one core beside detailed routing; on 7 cores it took about 21 minutes (commit 9a1d5db), most of it in placement.

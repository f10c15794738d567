route-4: first routed database, GDS and full sign-off run
=========================================================

The run routed the global-route database of ``route-2`` in detail (RTL of commit 2bd3e0b, placed by ``place-4``, scan, clock tree and global route as in ``route-2``), filled it, wrote the GDS and ran every sign-off check on it. ``make final`` at commit 6da5b7c ran detailed routing on 12 threads pinned to cores 3 to 14, with the router stopped after 12 iterations. The final stage was run again at commit 4cf3063, which renames the nets that carry an instance's name (below). Scan stitching, the clock tree and global routing were not run again, because their inputs had not changed.

Detailed route
--------------

The route repeated the violation count of ``route-2`` and ``route-3`` after every iteration on 12 threads as on 8, and took 3 hours in all with a peak of 25.9 GB.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes on 12 threads
   * - 0 (first pass)
     - 43,628
     - 21.5
   * - 1
     - 12,371
     - 31.3
   * - 2
     - 11,154
     - 27.6
   * - 3
     - 2,562
     - 19.6
   * - 4
     - 1,326
     - 10.8
   * - 5
     - 826
     - 8.3
   * - 6
     - 573
     - 6.3
   * - 7
     - 494
     - 6.8
   * - 8
     - 425
     - 8.4
   * - 9
     - 360
     - 10.2
   * - 10
     - 137
     - 7.5
   * - 11
     - 53
     - 9.3
   * - 12 (last, guide tiles)
     - 43
     - 8.6

Of the 43 markers, 17 are against VDD or VSS. They lie at x = 167 to 178 um (15), 228 to 240 um (26) and 302 to 307 um (2), all in the south band, on M1 to M6: 24 metal spacing, 11 shorts, 6 end-of-line keep-out and 2 end-of-line spacing. Antenna checks after routing found no violation.

Final database
--------------

The first sign-off run stopped at the netlist: 1,253 nets carried the name of an instance, because the clock tree's delay buffers and their nets take names from one counter with one prefix in ``flow/cts.tcl`` (net ``clock_delay15865`` is the output of buffer ``clock_delay15866``, while another buffer is named ``clock_delay15865``). Yosys refuses such a netlist, and the final report's SPEF reader took those nets' nodes for pins. ``flow/final_prepare.tcl`` now renames each such net before the final database is written, and the final stage was run again.

.. code-block:: text

   Cell type report:                       Count       Area
     Macro                                    20   11973.19
     Fill cell                             70574    6055.29
     Tap cell                               5044     147.08
     Timing Repair Buffer                  14025    1313.37
     Sequential cell                       10486    3827.88
     Multi-Input combinational cell        29659    3182.97
     Total                                137485   27056.92

Sign-off counts 61,847 placed standard cells of 8,881.3 um2, 730,300 um of wire and 835,370 vias. The floorplan check puts the standard cells, fill left out, at 0.599 of the row area, against 0.500 at the start.

Sign-off run
------------

``signoff run signoff/enamel_tmu.toml -D variant=base --record`` on the final database and GDS of the base variant printed ``SIGNOFF FAIL``: 21 checks passed, 7 failed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge. It ran for about 12 minutes on 12 cores. ``runs/signoff.csv`` holds the figures that it recorded.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What it printed
   * - lock, design, size, structure, bench, macros, crossings, equiv, rtl, placement, grid, power, gatesim, parasitics, corners, constrained, exceptions, sdc, mutants, coverage, goals
     - pass
     - 45,485 logic cells; 11 bench runs pass; lines 98.66%, branches 98.10%; mutants 96.7% and 95% (survivors 14 and 94 as in ``mutants-1``); 3.433 cycles per match and 5-cycle hops; 121.6 mW at SS, 108 mW of it in the macros
   * - routing
     - fail
     - 36 router markers in 12 rule and layer items, and 10 shorts, at x = 167 to 240 um
   * - drc
     - fail
     - 124 of M6.W.2 (maximum M6 width 0.64 um) in the 62 windows drawn, 4 of M4.AUX.3, 2 of M4.S.1 and 2 of M4.S.2 at the router's markers
   * - lvs
     - fail
     - 6 shorts, those of the router
   * - slack
     - fail
     - setup -72.6 ps at SS (256 endpoints, -5.2 ns in all), ``scan_out[14]`` -81.1 ps at SS and -9.3 ps at TT, hold -19.7 ps at FF (94 endpoints) and -3.9 ps at SS (6 endpoints); shift setup +5.0 ns
   * - clocks
     - fail
     - clock-pin slew 154.4 ps at TT (at most 60) on 215 of 10,486 pins; port skew 83.5 ps (at most 55.6) on 2 of 563 port registers
   * - electrical
     - fail
     - slew over 0.32 ns on 167 pins at SS (worst 0.42 ns), and 98.9 fF on ``scan_out_buffer_14`` (at most 92.2)
   * - ir
     - fail
     - 5.48% on VSS and 3.95% on VDD (at most 3%), worst at the bin table macro ``u_bin_a`` at (159.5, 29.0) um

Each check's line as the run printed it:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  bench        14 of 14 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  macros       15 of 15 items passed, 88 s
   PASS  crossings    4 of 4 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 103 s
   FAIL  electrical   1 of 13 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 159 s
   PASS  corners      11 of 11 items passed, 160 s
   FAIL  slack        27 of 36 items passed, 164 s
   FAIL  lvs          6 of 7 items passed, 228 s
   PASS  power        3 of 3 items passed, 289 s
   FAIL  ir           0 of 2 items passed, 390 s
   PASS  gatesim      22 of 22 items passed, 497 s
   FAIL  routing      4 of 17 items passed, 629 s
   FAIL  drc          3 of 7 items passed, 649 s
   PASS  rtl          6 of 6 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 701 s
   PASS  exceptions   3 of 3 items passed, 715 s
   PASS  constrained  19 of 19 items passed, 718 s
   FAIL  clocks       7 of 10 items passed, 718 s
   PASS  sdc          20 of 20 items passed, 718 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL enamel_tmu (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the misses listed in signoff/pending, the same run again (``signoff run signoff/enamel_tmu.toml -D variant=base``, without ``--record``) printed:

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF OPEN enamel_tmu (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The M6.W.2 markers are 1.19 um tall and 54 nm wide, on the rows of the M8 straps all along the die: the M6 landing pads of the M5-to-M8 via stacks take the width of the M8 straps, which is above M6's limit. They come from the power grid, not from routing. The clock arrives at 370 ps on average at SS with 146 ps of skew.

Worst setup paths at SS:

.. code-block:: text

   g_bank[0].u_bank.access_key[60]$_DFF_P_/QN to scan_out[14]          -81.1 ps  (0.549 ns of wire from a west-end flop to the east edge)
   g_engine[0].u_engine.request_phase$_DFFE_PP_/QN
     to g_bank[0].u_bank.access_link[0]$_DFF_P_/D                      -72.6 ps  (an engine at x = 238 um to bank 0 at the west end)

Chain 14 ends in bank 0 at the west end, and its last flip-flop drives the east-edge port through one buffer with 0.55 ns of wire after it. The engine-to-bank request paths of the west banks cross most of the band.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush on the final netlist (``make scan_flush_final``)
     - pass, 66 bits through each of the 16 chains (655 and 656 flip-flops)
   * - Floorplan, chains and SLVT share on the final database (``make check_final``)
     - pass: outline 339.660 x 84.288 um (4.03), pin edges, macro row, 16 chains over all 10,486 flip-flops, every scan and test enable from ``scan_en``, 290 SLVT cells of 61,847 (0.5%), no signal wire above M7; it failed, as it must, with a cut chain and every LVT cell swapped to SLVT (``make check_final_fails``)
   * - Per-bank setup slack (``make bank_slack``)
     - fail, bank 0's request paths miss by 72.6 ps, table below
   * - Hand-off views (``make views views_check``, 3 threads)
     - pass: abstract LEF with 507 pins, netlist of 61,867 cells (taps, fill and decaps left out), SPEF of 63,284 nets at each corner, Liberty models at SS and FF with 701 timing arc sets each (181 clock-to-output, 259 setup and 259 hold arcs), every port in the LEF and both models. The 64 reserved inputs reach no register. These views come from a database that is not signed off and are not for hand-off

The first ``make check_final`` on this database stopped at its routing-layer item, which called a method that odb's wires do not have and had never run on a routed database. It now decodes each wire.

The first ``make bank_slack`` passed with a worst slack of 264.9 ps, because it extracted the wires but never read them back, so the timer ran without wire parasitics. It now writes the SPEF and reads it, and its worst path is sign-off's worst register path to the picosecond (the input column, equal to the request column in every bank, is left out here):

.. code-block:: text

   bank   request ps    return ps  worst request and return endpoints
   0           -72.6        220.7  g_bank[0].u_bank.access_link[0]$_DFF_P_/D, u_xbar.g_return[0].u_return_gate.u_icg/ENA
   1            34.8        225.1  g_bank[1].u_bank.access_kind[0]$_DFF_P_/D, u_xbar.g_return[0].u_return_gate.u_icg/ENA
   2            54.9        119.4  g_bank[2].u_bank.access_row[2]$_DFF_P_/D, u_xbar.g_return[3].u_return_gate.u_icg/ENA
   3           158.9        205.6  g_bank[3].u_bank.access_key[33]$_DFF_P_/D, u_xbar.g_return[1].u_return_gate.u_icg/ENA
   4           177.1        241.7  g_bank[4].u_bank.access_row[2]$_DFF_P_/D, u_xbar.g_return[0].u_return_gate.u_icg/ENA
   5           147.0        274.3  g_bank[5].u_bank.access_row[3]$_DFF_P_/D, u_xbar.g_return[2].u_return_gate.u_icg/ENA
   6           113.6        276.7  g_bank[6].u_bank.access_key[13]$_DFF_P_/D, u_xbar.g_return[1].u_return_gate.u_icg/ENA
   7           103.8        294.1  g_bank[7].u_bank.access_link[8]$_DFF_P_/D, u_xbar.g_return[0].u_return_gate.u_icg/ENA

The request slack falls with the bank's distance from the engines near x = 240 um: banks 0 to 2 at the west end have the least, and only bank 0 misses.

``runs/routed.png`` (``make picture_final``, from the final database) shows the routed wires on M2 to M9 over the bank row and the band, with the cells' outlines and implant layers hidden.

ECO on the routed database
--------------------------

``make eco`` at commit 520b5f9 read the final database of the base variant, extracted it and timed it at both corners, and repaired it on 12 threads. Its figures before repair lie within 0.4 ps of sign-off's.

.. code-block:: text

   ECO: routed database, setup WNS -81.5 ps at SS, hold WNS -3.9 ps at SS and -19.7 ps at FF
   [INFO RSZ-0034] Found 50 slew violations.
   [INFO RSZ-0038] Inserted 37 buffers in 46 nets.
   [INFO RSZ-0051] Resized 96 instances: 27 up, 0 up match, 0 down, 69 VT
   [INFO RSZ-0032] Inserted 740 hold buffers.
   ECO: 61763 cells held in place during legalization
   ECO: 863 cells added or changed, 1732 nets to route again

Repair met setup (+0.6 ps) and hold (+10.0 ps, the margin) on the extracted wires. The first attempt then stopped at once, because this OpenROAD refuses the router's layer options (DRT-0509), and ``set_routing_layers`` now names M2 to M7. In the second attempt the detailed router reported pins that the guides do not reach on 12,917 nets, most of which the ECO had not touched, and 2,699 broken connections, and crashed with a segmentation fault about 15 minutes in. No ECO database, report or GDS exists, so sign-off has read only the base variant.

The guides were not at fault. Before the ECO every net's guides cover its pins, and after the repair and the incremental global route the 62,328 nets that were not routed again keep the same guides and pins, but every one of them has a different wire. ``extract_parasitics`` alone rewrites a routed wire as one ordered path with its vias inline (net ``_21847_`` goes from 35 opcodes and 15 shapes to 19 and 3), and the detailed router then reads those wires wrongly. 11,397 of the 11,713 nets that the router named lie in that group. The same sequence on the flow's small example design (every tenth wire removed, then one router iteration) gave the same errors and crash after an extraction in the session or on a database written after one, and routed cleanly with no extraction or with a SPEF read from another session. The final stage of the flow writes its database before it extracts, so the routed database itself is sound.

``flow/eco.tcl`` now reads the SPEF that the final stage wrote from the same database (its extraction gives exactly the ECO's own figures: 746,040 segments, 1,249,741 coupling capacitances, -81.5 ps setup, -3.9 and -19.7 ps hold), and writes its database before it extracts the result. With that change the router was at 0 violations and printed no warning at 20% of its first pass on this database, where the failed run had printed 145 warnings, and the trial was then stopped at its memory limit. A whole ECO with the change has not run. The repair commands also printed EST-0027 (no estimated parasitics), so new buffers were sized without wire RC.

Whole ECO runs on this database
-------------------------------

Two whole ECOs ran on this database in the next session. ``make eco`` at commit c029c66 (12 threads, cores 3 to 14) repeated the repair above exactly and routed the changed nets with the final stage's SPEF. Its first pass went through 90% of the block in 13 minutes, with 6,289 violations counted, and then stopped with ``[ERROR DRT-1231] Pin g_bank\[6\].u_bank.response_word\[31\]$_DFF_P_/SE does not have access point``. That flop, its scan enable net and every cell within 1 um of it were unchanged by the ECO, and the database read by the ECO holds a preferred access point for each of its pins. A second run with ``flow/eco.tcl`` of commit 1529b8d, which legalizes the new and resized cells one site apart from their neighbours, ran by hand on 7 threads in a work folder of its own from a copy of the same database, since the flow's build had moved on to the next placement. It stopped at the same pin after 23 minutes of the first pass. The cause is not found: the router recomputes pin access for the whole block in an ECO (418 unique instances against 392 in the first route) and finds none for this pin once it reroutes its net. No ECO database exists, and the next pass closes timing before detailed routing with margins instead (``runs/route-5.rst``).

Why the dispatch cluster sits at the west edge
----------------------------------------------

Placement trials from the pin-placed database of ``place-4`` (3 threads, scratch folder) found the cause that ``route-3`` left open. The reset synchronizer gives each region its own reset flip-flop, and the core region's leaf resets the dispatch unit, both bin tables and the allocator. Synthesis folds that reset into the data logic of the 64 lock bits and the 2 x 64 row-valid bits, so one net of 211 loads ties the whole dispatch cluster to one flip-flop. ``flow/place_prepare.tcl`` holds every net of more than 200 loads from the resizer during global placement, and six of the eleven held nets are reset nets whose leaves sit at x = 33 to 61 um, beside the west banks and the register port. The cluster has only 266 nets to the rest of the block, most of them short, so that reset net is its strongest pull.

Marking the held reset nets as reset nets during global placement (the placer then leaves them out of its wire model) and as signal nets again before the buffer trees are built moved the cluster about 120 um east (lock bits from x = 30 to 145 um, row-valid bits from 9 to 128 um) and raised the dispatch loop's slack after placement from +0.1 ps to +82 ps, with 269 failing endpoints before repair against 1,153. It did not relieve congestion: the global route with near-stock reserve overflowed by 16,836 against 14,788, all still between x = 140 and 260 um. About 1,500 nets cross each of x = 170, 200 and 230 um in both placements, 800 to 900 of them the buses of banks 0 to 3 (their logic near x = 70 um) on their way to the crossbar and engines near x = 240 um, and only 40 to 50 from the dispatch cluster. The trial ran on 3 threads against 8 for ``place-4``, and no unchanged control was placed on 3 threads, so part of the difference may come from the thread count. The change was not taken into the flow, since this run's placement stands.

Next
----

- Routing: the wires that cross the band come from the crossbar standing east of the middle, where the window regfiles and retire unit draw the engines. The next placement should bring the crossbar and engines to the middle of the bank row, so that the buses of both halves meet there, and take the reset-net change above. Judge it at global route with near-stock reserve.
- Power grid: M8 straps no wider than M6's limit, or via stacks from M5 to M8 that split their M6 pads, for M6.W.2; more strength near the bin-table macros for the drop.
- Clock tree: a slew target that meets 60 ps at TT on every clock pin, which the current buffer set and cluster settings miss on 215 pins.
- Scan: chains that end near the east edge, so that no scan output crosses the die.
- ECO: run it whole with the extraction taken out of its session, on this database or the next one (it needs about 25 to 33 GB for routing).

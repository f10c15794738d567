route-8: route-6's back end again, with the in-place ECO and the marker repair stage
=====================================================================================

The run takes the flow back to ``route-6``'s clock tree and margins (commit a0b2460): the leaf balance reaches 40 um again, the scan chains keep their stitch by location (the regroup by clock leaf of ``route-7`` is off, ``TMU_SCAN_REGROUP=0``), and the repair after global routing aims 50 ps beyond the setup limit. It starts from the same scan-stitched database as ``route-6`` and ``route-7`` (``place-4``'s netlist, RTL of commit 2bd3e0b, the floorplan and placement of ``route-5``). ``make route`` ran the clock tree and global routing on 8 threads (cores 7 to 14) and detailed routing on 14 (cores 1 to 14).

Clock tree and hold repair
--------------------------

Every figure that the clock tree stage and its repair printed is the same as in ``route-6``: the same inputs on the same thread count gave the same database.

.. code-block:: text

   Clock tree: 62 clock gates, 447 clones for regions of 30 um
   Clock tree: 67 long tree nets split, with 295 buffers and repeaters
   Clock tree: 509 gates rebuilt with 805 leaf buffers, 1952 tree cells removed
   Clock tree: balance pass 1 moved 116 of 425 leaves, 113 repeaters; free registers at 614.3 ps, 566.2 to 665.5, 284 beyond 30 ps
   Clock tree: balance pass 2 moved 26 of 425 leaves, 0 repeaters; free registers at 618.7 ps, 579.6 to 656.6, 677 beyond 30 ps
   Clock tree: balance pass 3 moved 64 of 425 leaves, 0 repeaters; free registers at 620.2 ps, 573.1 to 658.6, 166 beyond 30 ps
   [INFO RSZ-0032] Inserted 7176 hold buffers.
   Clock tree: setup WNS -4.2 ps at SS, hold WNS 16.7 ps at SS and 2.7 ps at FF

Global routing
--------------

.. code-block:: text

   M2              452134        252042           55.74%             0 /  0 /  0
   M4              499320        264672           53.01%             0 /  0 /  0
   M6              685314        308131           44.96%             0 /  0 /  0
   Total          3490492       1272424           36.45%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 865100 um
   Global routing: overflow 0, setup WNS 41.8 ps at SS, hold WNS 16.4 ps at SS and -0.3 ps at FF

Again ``route-6``'s figures to the tenth of a picosecond. The horizontal layers carry the load (M2 56%, M4 53%, M6 45%), the vertical ones little (M5 21%, M7 5%), as the 4:1 strip's east-west traffic would have it.

Detailed route
--------------

The router stopped after its 13 passes with 45 markers, in 2 hours 29 minutes on 14 threads (``make route`` took 3 hours 8 minutes from the clock tree). The violations after each pass were those of ``route-6``: 42,688, 13,441, 11,808, 2,845, 1,575, 1,134, 763, 509, 413, 358, 237, 61 and 45. By type: 12 shorts (M2, M3, M4), 18 metal spacing on M3 and M4, 7 on M6, 5 on M1, M2 and M5, and 4 cut spacing on V3 and V4. By place (x, um): 3 at 170 to 180 (at the west edge of the bin table ``u_bin_b``), 11 at 200 to 210, 3 at 220 to 230, 22 at 230 to 240 and 6 at 250 to 260, all in the south band. The M6 markers lie against the M6 landing pads of the supply's via stacks from M5 to M8, where the M5 straps cross the M8 straps.

Marker repair
-------------

``flow/clean.tcl`` (commits 9840449 and f430e5d) reads the detailed route's marker report, takes the wires off every signal net that a marker names and off the nets of every cell within 0.5 um of a marker (clock nets and nets of more than 40 pins only when named), gives them new guides by an incremental global route, and routes them with the detailed router. The procedures were tried first on the kit's ``gcd`` example with three markers written by hand: 64 nets routed again, no violation left, and a marker report with a malformed box line stopped the stage with ``Clean: unparsed line``. On the same example, routing 30 nets again in the session of the first detailed route changed no other net's wires, while the same in a new session from the routed database changed 4 others and took twice the time.

On this run's 45 markers the stage took the wires off 449 nets. The router, in a session of its own, computed pin access again, and left 9,155 violations after its first pass and 3,835 after its second. It then stopped with ``[ERROR DRT-1231] Pin g_engine\[0\].u_engine.cpl_entry\[84\]$_DFF_P_/SI does not have access point``, the pin on which ``route-6``'s routed ECO had stopped (``runs/route-6.rst``). The stage caught the stop, took that pin's net ``_04185_`` off as well and started again; it was stopped by hand 31 minutes after it began, since its passes were not coming down towards 45 in the time left. The stage is off by default since commit 7b962c6 (``TMU_CLEAN_ROUTE=0``) and passed the routed database through to the final stage. A test of the stage beside this run's detailed route, on ``route-7``'s database with 6 threads, was stopped by its memory guard at 20% of its first pass and gave no figure.

The repair's router must keep the first route's pin access, which it does only in the session of the first route. The same procedures were then tried at the end of the detailed route stage, in the router's own session (a hook after its last pass), on ``gcd`` routed with 2 passes, which left 9 markers: two rounds each took 100 nets off and routed them in 4 passes (75, 12, 14 and 9 violations), and each ended with 9 markers, while ``gcd``'s plain route clears its markers in its fourth pass. Routing the nets again restarts the router's pass schedule, whose first passes do not clear what the later ones would. The hook was not put into the flow.

Final database and in-place ECO
-------------------------------

``make final`` (the marker repair passing the database through) and ``make eco`` at commit 7b962c6 gave ``route-6``'s figures again. The ECO timed the final stage's extraction at SS and FF and swapped 166 cells to their twins of another threshold voltage:

.. code-block:: text

   ECO: routed database, setup WNS -28.3 ps at SS, hold WNS 16.5 ps at SS and 2.6 ps at FF
   ECO: after 166 threshold-voltage swaps, setup WNS 11.6 ps at SS, hold WNS 16.5 ps at SS and 2.6 ps at FF
   0 pins over the slew limit at SS

The routed block holds 64,032 cells (45,485 logic cells by sign-off's count), 9,340.8 um2 of cells, 0.7% of them SLVT (457), and 741.7 mm of wire: M2 113 mm, M3 173 mm, M4 175 mm, M5 80 mm, M6 183 mm, M7 17 mm.

Sign-off
--------

``signoff run signoff/enamel_tmu.toml -D variant=eco`` ran first with ``route-7``'s pending rows and printed ``SIGNOFF FAIL`` (23 pass; electrical, clocks and drc failed on rows for misses this database does not have, record on the cell area and wire length of ``route-7``'s record). With signoff/pending rewritten for this run (four rows: routing, the two DRC rules and the LVS shorts), it ran again with ``--record``:

.. code-block:: text

   PASS lock, placement, size, structure, design, bench, grid, equiv, crossings, coverage, macros,
        parasitics, electrical, slack, corners, power, gatesim, rtl, ir, mutants, exceptions,
        constrained, clocks, sdc, goals
   OPEN lvs       6 of 7 items passed: 7 shorts (VSS to net13436, _04666_ to gate_clone_net15847, ...)
   OPEN drc       3 of 5 items passed: M4.AUX.3 (2 at 206.1, 31.3 um), M6.S.1 (6 at 251.1, 28.8 and 206.4, 30.4 um)
   OPEN routing   4 of 13 items passed: the router's 45 markers
   N/A  frozen, antenna, rebuilt, levels, faults; record (23 figures written to runs/signoff.csv)
   SIGNOFF OPEN enamel_tmu (not signed off): 25 passed; open: routing, drc, lvs

- Slack passes in both modes at SS, TT and FF: setup +11.6 ps at SS (``u_hdr_in.head_bins[34]`` into the enable of a clone of ``g_engine[3]``'s job gate), +173.7 ps at TT; outputs +270.5 ps at SS (``cmd_ready``); hold +16.5 ps at SS, +10.4 ps at TT and +2.6 ps at FF (``u_alloc.view_row[0][7]`` into the scan input of ``g_bank[1].u_bank.access_key[2]``); scan shift setup +4.92 ns at SS.
- Clocks pass: port skew 35.1 ps at SS, 29.0 ps at TT, 26.2 ps at FF (limit 55.6 ps, 0 of 569 port registers over); clock-pin slew 48.2 ps at TT on 10,486 register clock pins.
- Electrical passes: no pin over 0.32 ns at any corner, the worst ``_45980_/B2`` at 0.3199 ns at SS.
- IR drop 2.05% on VSS and 2.79% on VDD, both at the bin table ``u_bin_a``; power 128.2 mW on the workload at SS, 108.0 mW of it in the macros.
- Routing, drc and lvs are open under their rows, all at the router's markers.

The project's own checks (``make -j4 xcheck scan_flush_final check_final check_final_fails bank_slack clock_slew clock_slew_fails picture_final``, beside the first sign-off run): the four-state reset simulation, the scan flush on the final netlist (16 chains of 655 and 656), the floorplan, chain and SLVT check (0.7%) with its own failure, and the bank slack table (worst +12.3 ps on bank 1's request, +21.5 ps on bank 3's return) pass. ``clock_slew`` fails at TT on 2 of 18,725 tree pins, as in ``route-6``: 81.8 ps at ``clock_split15703/A`` and 61.5 ps at ``clock_repeater15629/A``; at SS the worst is 89.7 ps. ``clock_slew_fails`` fails at 10 ps, as it must. ``runs/routed.png`` is this run's picture.

What the markers touch
----------------------

``scripts/marker_nets.tcl``, run by hand on the routed database before fill (``build/backend/route.odb``) with the route's marker report, read the nets that each of the 45 markers names and printed ``17 of 45 markers name a clock net with a non-default rule; 480 of 3912 clock nets carry one``; given a report with a malformed line it stops with an error. 17 markers name one of 11 clock nets, the outputs of clock gate clones of the crossbar's return gates, the engines' job and request gates and one bank access gate, and ``g_engine[3]``'s previous-clock gate: 8 M4 and 4 M3 spacing markers, 1 each on M2 and M5, 2 shorts and 1 cut marker. Each of those nets carries a non-default rule of the clock tree builder (``CTS_NDR_n``, one per net) that doubles the spacing on every layer (M4: width 24 nm, spacing 48 nm); 480 of the block's 3,912 clock nets carry one. Most of the other marker nets are driven by the placement's repair buffers (``place*``), 13 to 26 pins each, and by the bank response registers. Sign-off's routing check holds nets with a non-default rule to the LEF's spacing only.

A trial of that change ran by hand after this run, in a work folder of its own, through global routing only: the same scan-stitched database, settings and thread count as this run, with the flow's clock tree stage followed by a step that cleared the non-default rule on all 480 clock nets. The tree and its repair printed this run's figures (the rule does not enter placement estimates), and global routing gave:

.. code-block:: text

   Global routing: overflow 0, setup WNS 50.0 ps at SS, hold WNS 18.5 ps at SS and 4.0 ps at FF
   (route-8:       overflow 0, setup WNS 41.8 ps at SS, hold WNS 16.4 ps at SS and -0.3 ps at FF)

Demand fell by 3.9% on M5, 0.8% on M2 and 0.1% on M4 over the block (total wire 861.5 mm against 865.1 mm). In the window at x = 200 to 240 um below y = 42 um, ``scripts/guide_window.tcl`` (which stops on a database without guides, such as the scan-stitched one) read 2.8% less guide area on M2 (22,653 against 23,294 um2), 2.9% less on M3 (17,051 against 17,559 um2) and 0.6% more on M4 (16,933 against 16,831 um2) than on this run's global route. Route guides do not carry the spacing that the rule doubles, which the detailed router alone applies, so the trial shows no harm at global routing and does not settle the markers; only a detailed route can.

What this run settles and what it leaves
----------------------------------------

- The flow at HEAD rebuilds ``route-6``'s databases exactly, so the figures of ``route-6``'s hand-run ECO are now those of ``make eco`` and of a recorded sign-off run: slack, clocks and electrical pass, and routing, drc and lvs stay open at the router's 45 markers.
- The marker repair in a router session of its own does not converge here: the router computes pin access again for the whole block, and 449 nets routed again made 9,155 violations. In the router's own session, on ``gcd``, it kept every other net's wires but did not clear markers that the route's own later passes clear. What is left for the markers is the route's later passes (``route-2``'s reports: 43 markers after 12 iterations, 2 after 30, at 6 to 13 minutes an iteration on 8 threads) or less crowding at x = 200 to 240 um: the crossbar and engines placed in the middle of the bank row, or fewer supply via stacks from M5 to M8 in the south band, where the M6 markers lie.
- The own clock slew check's two pins need a change to the leaf balance, which is also what keeps port skew within its limit; ``route-7``'s 30 um span for every leaf missed port skew, so the repeater that feeds ``clock_split15703`` needs another stage or a larger cell of its own instead.
- The clock nets with doubled spacing in the hotspot are the lever with the most direct evidence: the next run should build the tree without the non-default rule on the gate clones' output nets and the leaves (``clock_tree_synthesis -apply_ndr`` or removing the rule from those nets in ``flow/cts.tcl``), keep it on the trunk, and judge the result at global routing by the congestion at x = 200 to 240 um.

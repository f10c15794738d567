route-9: the clock tree without the tree builder's doubled-spacing rule
========================================================================

The run is ``route-8``'s flow with one change (commit fd290b1): at the end of the clock tree stage, ``flow/cts.tcl`` takes the tree builder's non-default rule (``CTS_NDR_n``, doubled spacing on every layer) off every clock net. In ``route-8``, 17 of the router's 45 markers named one of 11 such nets, and a trial through global routing had shown no cost. The rule was taken off all 480 nets that carried it, the trunk included, as in that trial, so that the trial's global route could be compared figure for figure. It starts from the same scan-stitched database as ``route-6`` to ``route-8`` (``place-4``'s netlist, RTL of commit 2bd3e0b, the floorplan and placement of ``route-5``). ``make eco`` ran the clock tree and global routing on 8 threads (cores 7 to 14) and detailed routing on 14 (cores 1 to 14), from 01:56 to 03:41 (1 hour 45 minutes from the clock tree to the ECO's database).

Clock tree and global routing
-----------------------------

The tree and its repair printed ``route-8``'s figures (7,176 hold buffers; setup -4.2 ps at SS, hold +16.7 ps at SS and +2.7 ps at FF), and one line more:

.. code-block:: text

   Clock tree: non-default rule taken off 480 nets

Global routing repeated the trial's figures to the tenth of a picosecond:

.. code-block:: text

   M2              452134        250116           55.32%             0 /  0 /  0
   M4              499320        264319           52.94%             0 /  0 /  0
   M6              685314        306544           44.73%             0 /  0 /  0
   Total          3490492       1260035           36.10%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 861466 um
   Global routing: overflow 0, setup WNS 50.0 ps at SS, hold WNS 18.5 ps at SS and 4.0 ps at FF
   (route-8:       overflow 0, setup WNS 41.8 ps at SS, hold WNS 16.4 ps at SS and -0.3 ps at FF)

Detailed route
--------------

The router stopped after its 13 passes with 7 markers, in 53 minutes 51 seconds on 14 threads (``route-8``: 45 markers in 2 hours 29 minutes), at a peak of 25.7 GB. The violations after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - ``route-9``
     - 37,096
     - 10,312
     - 9,082
     - 1,433
     - 499
     - 269
     - 158
     - 100
     - 98
     - 84
     - 49
     - 24
     - 7
   * - ``route-8``
     - 42,688
     - 13,441
     - 11,808
     - 2,845
     - 1,575
     - 1,134
     - 763
     - 509
     - 413
     - 358
     - 237
     - 61
     - 45

The 7 markers: 6 metal spacing (2 on M1 at x = 239.6 um, 3 on M3 at x = 206.4, 228.6 and 240.1 um, 1 on M4 at 228.6 um) and 1 short on M2 at (240.1, 29.9) um between ``_05327_`` and ``g_bank[6].u_bank.chosen[82]``. Four of them are against VDD or VSS wires. All lie in the south band at x = 206 to 241 um and y = 27 to 35 um, where ``route-8``'s markers were thickest. The last passes took 1 to 2 minutes each.

Final database and in-place ECO
-------------------------------

.. code-block:: text

   ECO: routed database, setup WNS -37.5 ps at SS, hold WNS 20.7 ps at SS and 3.8 ps at FF
   ECO: after 53 threshold-voltage swaps, setup WNS 10.9 ps at SS, hold WNS 20.7 ps at SS and 3.8 ps at FF
   ECO: 8 pins over the slew limit at SS
   ECO: not met by 53 swaps, no routing

The 8 pins lie on three nets of the placement's buffer trees, each driven by a ``BUFx3_ASAP7_75t_SL`` (already the fastest twin, so the swaps cannot help) across about 110 um: ``net10488`` from ``place10489`` at (256, 27) um to ``g_bank[2].u_bank.access_link[30]``'s D at (143, 31) um, 38.5 fF of wire, 338.1 ps at SS; ``net13570`` from ``place13571`` at (162, 36) um to four gates at x = 269 um, 35.2 fF, up to 328.8 ps; and ``net13483`` from ``place13484`` at (151, 43) um to four gates at x = 256 um, 34.3 fF, up to 320.2 ps. The limit is Liberty's 320 ps. A scratch timing script (not in the repository) read the same pins on this run's global-route database, after the stage's repairs: 270.9, 271.6 and 208.2 ps at SS. The stage's slew repair aims 30% inside the limit (224 ps), so the first two had come back over it after the repair, and the third grew by half from the global route to the extracted wires.

The routed block holds 63,987 cells, 9,332.1 um2 of cells, 0.7% of them SLVT (419), and 737.5 mm of wire: M2 112 mm, M3 173 mm, M4 178 mm, M5 78 mm, M6 181 mm, M7 15 mm.

Sign-off
--------

``signoff run signoff/enamel_tmu.toml -D variant=eco --out build/signoff/full9`` ran with ``route-8``'s pending rows and without ``--record``:

.. code-block:: text

   PASS lock, placement, size, structure, design, grid, crossings, equiv, coverage, parasitics, corners,
        slack, bench, macros, power, ir, rtl, exceptions, constrained, clocks, sdc, gatesim, mutants,
        goals, record
   FAIL electrical  11 of 13 items passed: slew/func/SS and slew/scan_shift/SS, 8 pins over; worst
                    g_bank[2].u_bank.access_link[30]$_DFF_P_/D 0.3381 ns (at most 0.32)
   FAIL drc         3 of 6 items passed: rule/M4.S.1, 2 markers at (228.64, 34.54); the pending rows
                    for M4.AUX.3 and M6.S.1 match nothing
   OPEN lvs         6 of 7 items passed: 1 short, _05327_ to g_bank[6].u_bank.chosen[82]
   OPEN routing     4 of 9 items passed: the router's 7 markers
   SIGNOFF FAIL enamel_tmu (not signed off): 25 passed; failed: drc, electrical; open: routing, lvs

- Slack passes in both modes at every corner: setup +10.9 ps at SS (``u_bin_a.row_valid[11]`` into the enable of a clone of ``g_engine[3]``'s job gate), +186.8 ps at TT; outputs +261.7 ps at SS (``cmd_ready``); hold +20.7 ps at SS, +9.0 ps at TT and +3.8 ps at FF (``g_bank[4].u_bank.access_link[13]`` into the scan input of ``g_bank[6].u_bank.access_link[15]``).
- Clocks pass: port skew 34.5 ps at SS, 24.8 ps at TT, 20.2 ps at FF (limit 55.6 ps, 0 of 569 port registers over); clock-pin slew 48.1 ps at TT.
- IR drop 2.05% on VSS and 2.79% on VDD at the bin table ``u_bin_a``; power 128.2 mW on the workload at SS.
- Electrical fails on the three nets above; drc fails on the M4 spacing marker that the router left at (228.6, 34.5) um, and on the two pending rows that no longer match; routing and lvs are open at the router's markers.
- drc ran its deck on 62 of the die's 306 windows, as sign-off draws them; the windows it left out were not checked.

With signoff/pending rewritten for this run (five rows: routing, the M4.S.1 markers, the LVS short, and slew at SS in both modes), it ran again with ``--record`` (``--out build/signoff/full9rec``):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
   OPEN  lvs          6 of 7 items passed
   OPEN  routing      4 of 9 items passed
   OPEN  drc          3 of 4 items passed
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN enamel_tmu (not signed off): 24 passed; open: routing, drc, lvs, electrical

The project's own checks (``make -j4 xcheck scan_flush_final check_final check_final_fails bank_slack clock_slew clock_slew_fails picture_final``) all pass: the four-state reset simulation, the scan flush on the final netlist (16 chains of 655 and 656), the floorplan, chain and SLVT check (419 of 63,987 cells, 0.7%) with its own failure, the bank slack table (worst +15.4 ps), and the clock slew at every tree pin: 52.5 ps at TT at ``clock_split15703/A``, under the 60 ps limit (``route-8``: 81.8 ps at the same pin, and a second pin at 61.5 ps), 60.7 ps at SS and 49.3 ps at FF, which carry no limit. ``clock_slew_fails`` fails at 10 ps, as it must. Without the doubled spacing, the nets that feed ``clock_split15703`` and ``clock_repeater15629`` in the south-east corner took shorter routes.

Trials of the leaf balance
--------------------------

Before this run's result was known, two changes to the leaf balance in ``flow/cts.tcl`` were tried by hand in work folders of their own (scratch copies of the script, not in the repository), aimed at the two clock slew pins: balance repeaters at most 30 um apart (40 before), and no direct move that leaves a leaf more than 40 um from any pin of its new net.

- Trial 1, through global routing: the balance passes ended with free registers at 584.9 to 695.3 ps (87 beyond 30 ps; this run: 573.1 to 658.6, 166 beyond). Global routing: overflow 0, setup +50.2 ps, hold +18.6 ps at SS and +6.8 ps at FF. On the global route the worst tree-pin slew at SS was 62.7 ps (``route-8``'s global route: 86.3 ps at ``clock_split15703/A``). But one leaf at the west edge (``clkbuf_leaf_81_clk_regs``, which clocks ``u_regs``) arrived 76 ps after the mean through a balance chain, and the late arrival at 536 registers that a scratch script found on port paths spread over 114.3 ps, against 61.0 ps on ``route-8``'s global route: port skew would fail.
- Trial 2 also undid each move that left its leaf farther from the target than before: 4 moves in pass 1 and 2 in pass 2. Free registers then ended at 584.9 to 647.1 ps, 55 beyond 30 ps. It was stopped during global routing to free its core, and gave no routed figure.

With the rule off, the tree as built meets the own slew check, so neither change went into the flow; trial 2's tight balance stays a candidate. In trial 1, the repair stage's message ``Inserted 684 hold buffers`` did not match the 6,959 cells named ``hold*`` in its database (7,176 in this run's), although the repair ran about as many iterations and grew the area by 3.4% against 3.5%; not examined further.

What this run settles and what it leaves
----------------------------------------

- The doubled spacing on the clock nets cost most of ``route-8``'s markers: without it the route came down to 7 markers in under an hour, and the own clock slew check passes.
- The last markers sit at x = 206 to 241 um, as before; the route's later passes are now cheap (1 to 2 minutes each), so the flow lets the router run to 30 iterations (commit 3cd2873).
- Slew on three long nets of the placement's buffer trees grew past the limit between global routing and extraction. The same commit repairs slew once more at the end of global routing, with a 40% margin (``flow/route_slew.tcl``). Run by hand on this run's global-route database, that hook found 234 pins over its margin, put 343 buffers on 214 nets, and took the three nets to 81 to 86 ps.

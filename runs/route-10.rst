route-10: a second slew repair at global routing, and the router to 30 iterations
==================================================================================

The run is ``route-9``'s flow with two changes (commits 3cd2873 and f7819f5): at the end of global routing, ``flow/route_slew.tcl`` repairs slew once more on the final global route, 40% inside the limit, and then hold; and detailed routing may run to 30 iterations instead of 12. ``make eco`` took ``route-9``'s clock tree database (the stage's inputs had not changed) through global routing on 8 threads (cores 7 to 14), detailed routing on 14 (cores 1 to 14), fill, GDS and the in-place ECO, from 04:29 to 06:04. A clean checkout's CI ran beside the first half of the detailed route, on cores 0 to 6 at a lower priority.

A first run of the hook without its hold repair reached, at global routing, setup +50.0 ps, but hold -7.5 ps at SS and -10.3 ps at FF (``route-9``: +18.5 and +4.0 ps): a repeater that splits a long wire shortens its delay as well as its slew. That run was stopped in its first detailed route pass, and the hook now repairs hold after the slew (commit f7819f5).

Global routing
--------------

.. code-block:: text

   [INFO RSZ-0034] Found 234 slew violations.
   [INFO RSZ-0038] Inserted 344 buffers in 213 nets.
   [INFO RSZ-0046] Found 34 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 41 hold buffers.
   Global routing: slew repaired again with a margin of 40%, then hold
   Global routing: overflow 0, setup WNS 50.0 ps at SS, hold WNS 19.5 ps at SS and 6.1 ps at FF

The stage's own repairs printed ``route-9``'s figures before the hook. The hook added 385 cells (64,372 after global routing).

Detailed route
--------------

The router reached 0 violations after its 19th pass (iteration 18) and stopped there, in 1 hour 5 minutes on 14 threads, at a peak of 26.3 GB. The violations after each pass:

.. code-block:: text

   37,125  10,586  9,287  1,833  619  295  149  74  69  68  47  25  23  16  16  16  12  12  0

After pass 12 it had 23 markers (``route-9``: 7); passes 13 to 18 took 1 to 7 minutes each.

Final database and in-place ECO
-------------------------------

.. code-block:: text

   ECO: routed database, setup WNS -21.6 ps at SS, hold WNS 19.2 ps at SS and 4.1 ps at FF
   ECO: after 33 threshold-voltage swaps, setup WNS 11.3 ps at SS, hold WNS 19.2 ps at SS and 4.1 ps at FF
   ECO: 12 pins over the slew limit at SS
   ECO: not met by 33 swaps, no routing

The three nets that ended over the slew limit in ``route-9`` are under it here. The 12 pins over it lie on one other net, ``net10797``: a ``BUFx5_ASAP7_75t_SL`` (``place10798``, at (258.0, 20.9) um) drives 27 loads, 21 of them ``OA22x2`` gates of one select, spread over x = 190 to 258 um and y = 11 to 32 um, worst 357.1 ps at SS at ``place10796/A``. Its driver is already of the fastest threshold voltage, so the swaps cannot help. A scratch timing script (not in the repository), run after the record on this run's global-route database, read 245.2 ps at SS at ``place10796/A`` there, over the hook's 40% target of 192 ps, with the worst pin of the block at 270.7 ps (``_60782_/A1``): the resizer's slew repair leaves some nets above its margin, so the margin alone does not bound the routed slew. ``route-9``'s three nets read 41.6 to 50.5 ps on the same global route.

The routed block holds 64,372 cells, 0.7% of them SLVT (434).

Sign-off
--------

``signoff run signoff/enamel_tmu.toml -D variant=eco --out build/signoff/full10`` ran first with ``route-9``'s pending rows:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed: slew over 0.32 ns on net10797 at SS (12 pins), TT (9) and FF (10),
                      in both modes; worst place10796/A 0.3571 ns at SS
   FAIL  lvs          7 of 8 items passed: the pending row for shorts matches nothing
   FAIL  routing      6 of 7 items passed: the pending row for the router's markers matches nothing
   FAIL  drc          3 of 4 items passed: the pending row for M4.S.1 matches nothing
   SIGNOFF FAIL enamel_tmu (not signed off): 25 passed; failed: routing, drc, lvs, electrical

Routing, drc and lvs find nothing: the only items that fail there are the pending rows of ``route-9``'s markers. drc ran its deck on 62 of the die's 306 windows, as sign-off draws them, and found no marker outside the 15 rules that stock blocks break too; the windows it left out were not checked. signoff/pending was then rewritten for this run: six rows, for slew at SS, TT and FF in both modes, all on ``net10797``. The run repeated with ``--record`` (``--out build/signoff/full10rec``):

.. code-block:: text

   PASS lock, placement, size, structure, design, grid, bench, crossings, coverage, equiv, parasitics,
        corners, slack, lvs, drc, routing, power, ir, rtl, exceptions, constrained, clocks, sdc,
        gatesim, mutants, macros, goals
   OPEN  electrical   7 of 13 items passed
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN enamel_tmu (not signed off): 27 passed; open: electrical

- Slack passes in both modes at every corner: setup +11.3 ps at SS (``u_hdr_in.head_bins[34]`` into the enable of a clone of ``g_engine[3]``'s job gate), +189.1 ps at TT; outputs +265.2 ps at SS (``cmd_ready``); hold +19.2 ps at SS, +11.9 ps at TT and +4.1 ps at FF (``g_engine[1].u_engine.request[51]`` into the scan input of ``previous_link[55]``); scan shift setup +4.89 ns at SS.
- Clocks pass: port skew 36.8 ps at SS, 26.7 ps at TT, 20.6 ps at FF (limit 55.6 ps, 0 of 569 port registers over); clock-pin slew 50.2 ps at TT.
- IR drop 2.05% on VSS and 2.79% on VDD at the bin table ``u_bin_a``; power 128.2 mW on the workload at SS.
- Cells 64,372, 9,391.4 um2 of cells, 738.6 mm of wire: M2 113 mm, M3 173 mm, M4 178 mm, M5 78 mm, M6 182 mm, M7 15 mm.

The project's own checks (``make -j4 xcheck scan_flush_final check_final check_final_fails bank_slack clock_slew clock_slew_fails picture_final``) all pass: the four-state reset simulation, the scan flush on the final netlist, the floorplan, chain and SLVT check (434 of 64,372 cells, 0.7%) with its own failure, the bank slack table (worst +14.0 ps), and the clock slew at every tree pin (worst 54.2 ps at TT at ``clock_split15703/A``, limit 60 ps); ``clock_slew_fails`` fails at 10 ps, as it must. ``runs/routed.png`` is this run's picture.

What this run settles and what it leaves
----------------------------------------

- The detailed route is clean: given its later passes, the router cleared the block in 19 passes and 65 minutes.
- Slew is still open, now on one net of 27 loads over 68 um. The second repair at global routing moved the misses rather than ending them: the resizer left this net at 245 ps on the global route, above its 40% margin, and routing took it to 357 ps. What is left is a repair after routing that can resize or buffer (the ECO's routed repair, whose router has stopped with DRT-1231 so far), or a margin at global routing for long nets of many loads that was not tried here.

Runs
====

Each row is one run of the flow. ``place-1`` is the first run of the whole RTL at full size, and ``place-2`` follows the path fixes in the RTL. Its figures come from ``make place`` and ``signoff run --early`` on a clean checkout of the named commit, with 8 threads. ``route-1`` continued from ``place-1`` through the back end. ``place-3`` and ``place-4`` placed the floorplan of review item R12 from the same synthesized netlist, and ``route-2`` continued from ``place-4``. ``route-3`` ran the detailed route of ``route-2`` again from its global-route database, and ``route-4`` routed it on 12 threads with the router stopped after 12 iterations, through fill and GDS to the first full sign-off run. ``route-5`` placed the same netlist on a new power grid and ran the back end with new scan chains, a new clock tree and a setup margin at global routing. ``route-6`` ran ``route-5``'s back end again from its scan chains with the free clock leaves balanced and slew and capacitance margins at global routing. ``route-7`` ran it again with the scan chains regrouped by clock leaf, a 30 um balance span and an 80 ps setup margin at global routing, and signed off the database of the in-place ECO. ``route-8`` ran ``route-6``'s flow again, which rebuilt ``route-6``'s databases figure for figure, tried the marker repair stage and signed off the database of the in-place ECO. ``route-9`` ran it with the clock tree builder's doubled-spacing rule taken off every clock net, and ``route-10`` added a second slew repair at global routing and let the router run to 30 iterations. ``route-11`` ran only the ECO stage, with its routed slew repair, on ``route-10``'s final database, and gave the first ``SIGNOFF PASS``. ``release-1.0`` rebuilt the block from a clean checkout of the release commit and gave the same figures. ``order-1`` to ``order-3`` ordered the scan chains with the clock tree from release 1.0's placed database, and ``order-1b`` ran ``order-1``'s ECO again with a hold repair after its clock resize. ``lend-1`` and ``lend-2`` built release 1.2's RTL from synthesis in a scratch worktree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps, SS)
     - TNS (ps, SS)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cells, area
     - Record
   * - ``place-1``
     - 1a7bc62
     - Global and detailed placement
     - -50.1
     - -120.3
     - -14.8 (ideal clocks, before hold repair)
     - not routed
     - not routed
     - 52,423 cells, 7,419 um2 at synthesis, die 338.04 x 83.95 um
     - :doc:`place-1`
   * - ``place-2``
     - 2bd3e0b
     - Global and detailed placement
     - -28.1
     - -46.4
     - -14.8 (ideal clocks, before hold repair)
     - not routed
     - not routed
     - 52,778 cells, 49,403 at synthesis, die 338.04 x 83.95 um
     - :doc:`place-2`
   * - ``route-1``
     - 1a7bc62 (from ``place-1``)
     - Clock tree, global route stopped
     - -63.2 (after the tree)
     - -1,356
     - -20.0 at SS, -15.8 at FF
     - about 45,000, not converging
     - not routed
     - 60,641 cells, 21,163 um2
     - :doc:`route-1`

   * - ``place-3``
     - 2bd3e0b, floorplan of review R12
     - Setup repair, stopped by hand
     - -67.2 (repair stopped; -893.0 before it)
     - not finished
     - not finished
     - not routed
     - not routed
     - die 339.66 x 84.288 um
     - :doc:`place-3`
   * - ``place-4``
     - 2bd3e0b, floorplan of review R12, timing-driven placement
     - Global and detailed placement
     - +0.1
     - 0.0
     - -15.0 (ideal clocks, before hold repair)
     - 0 in a global route of the identical scratch database
     - not routed
     - 51,954 cells, 49,403 at synthesis, die 339.66 x 84.288 um
     - :doc:`place-4`

   * - ``route-2``
     - ce052d5 (from ``place-4``)
     - Detailed routing, iteration 6 running
     - +0.9 after the tree, -21.8 at global route
     - -297.8 at global route
     - +8.4 at SS, +2.1 at FF at global route
     - 0 after 18 extra iterations
     - 826 router violations after iteration 5, not finished
     - 1,583 hold buffers after the tree and at global route
     - :doc:`route-2`
   * - ``route-3``
     - c705963 (detailed route of ``route-2``'s global route)
     - Detailed routing, iteration 26 running when the session landed
     - as ``route-2``
     - as ``route-2``
     - as ``route-2``
     - as ``route-2``
     - 19 router markers after iteration 25; 2 after iteration 30 in the same route's earlier reports
     - as ``route-2``
     - :doc:`route-3`

   * - ``route-4``
     - 6da5b7c, final stage at 4cf3063 (detailed route of ``route-2``'s global route)
     - GDS and full sign-off run (SIGNOFF FAIL)
     - -72.6 at sign-off, -81.1 at ``scan_out[14]``
     - -5,209 (register paths)
     - -19.7 at FF, -3.9 at SS
     - as ``route-2``
     - 43 router markers after iteration 12; DRC 124 M6.W.2 and 8 M4 markers in the windows drawn; 6 LVS shorts
     - 61,847 cells, 8,881 um2
     - :doc:`route-4`
   * - ``route-5``
     - aa01f02 (placement, scan), 1529b8d (clock tree), f4cce05 (global route and after)
     - Detailed route (12 iterations), fill, GDS, full sign-off run
     - -6.2 at sign-off (+4.9 at global route)
     - -13.6 at sign-off
     - +21.4 at SS, +4.1 at FF (sign-off)
     - 0
     - 33 router markers; 7 DRC markers of 4 rules
     - 63,503 cells routed
     - :doc:`route-5`
   * - ``route-6``
     - 91e123a (clock tree and after, from ``route-5``'s scan database)
     - Detailed route (12 iterations), fill, GDS, full sign-off run
     - -28.3 at sign-off (+41.8 at global route)
     - -961.5 at sign-off
     - +16.5 at SS, +2.6 at FF (sign-off)
     - 0
     - 45 router markers; 8 DRC markers of 2 rules
     - 64,032 cells routed
     - :doc:`route-6`
   * - ``route-7``
     - 0644b6a (clock tree and after, from ``route-5``'s scan database); ECO 065c877
     - Detailed route (13 passes), fill, GDS, in-place ECO, full sign-off run
     - +10.1 at sign-off after the ECO (-14.4 before it, +40.4 at global route)
     - 0.0 at sign-off
     - +20.6 at SS, +1.2 at FF (sign-off)
     - 0
     - 138 router markers; 18 DRC markers of 3 rules
     - 61,222 cells routed
     - :doc:`route-7`
   * - ``route-8``
     - a0b2460 (clock tree and after, from ``route-5``'s scan database; ``route-6``'s flow again); marker repair 9840449 and f430e5d, off since 7b962c6; ECO 065c877
     - Detailed route (13 passes), marker repair (stopped), fill, GDS, in-place ECO, full sign-off run
     - +11.6 at sign-off after the ECO (-28.3 before it, +41.8 at global route)
     - 0.0 at sign-off
     - +16.5 at SS, +2.6 at FF (sign-off)
     - 0
     - 45 router markers; 8 DRC markers of 2 rules; 7 LVS shorts
     - 64,032 cells routed
     - :doc:`route-8`
   * - ``route-9``
     - fd290b1 (from ``route-5``'s scan chains)
     - Clock tree without the doubled-spacing rule, detailed route (13 passes), fill, GDS, in-place ECO, full sign-off run
     - +10.9 at sign-off after the ECO (-37.5 before it, +50.0 at global route)
     - 0.0 at sign-off
     - +20.7 at SS, +3.8 at FF (sign-off)
     - 0
     - 7 router markers; 2 DRC markers of 1 rule; 1 LVS short; 8 pins over the slew limit at SS
     - 63,987 cells routed
     - :doc:`route-9`
   * - ``route-10``
     - f7819f5 (from ``route-9``'s clock tree)
     - Second slew repair and hold repair at global routing, detailed route (19 passes, 0 violations), fill, GDS, in-place ECO, full sign-off run
     - +11.3 at sign-off after the ECO (-21.6 before it, +50.0 at global route)
     - 0.0 at sign-off
     - +19.2 at SS, +4.1 at FF (sign-off)
     - 0
     - 0 router markers; no DRC marker; no LVS short; 12 pins over the slew limit at SS on one net
     - 64,372 cells routed
     - :doc:`route-10`
   * - ``route-11``
     - f53b995 (ECO stage only, on ``route-10``'s final database)
     - In-place ECO, slew split of 1 net onto 1 buffer, route of the 2 changed nets (6 passes, 0 violations), GDS, full sign-off run: SIGNOFF PASS
     - +11.3 at sign-off
     - 0.0 at sign-off
     - +19.2 at SS, +4.1 at FF (sign-off)
     - 0
     - 0 router markers; no DRC marker; no LVS short; 0 pins over the slew limit
     - 64,373 cells routed, 9,391.6 um2 of cells
     - :doc:`route-11`
   * - ``release-1.0``
     - 0015836
     - ``make signoff`` from a clean checkout: every stage from synthesis to the ECO's GDS, full sign-off run (SIGNOFF PASS), ``--release`` run (SIGNOFF PASS), hand-off views and their checks
     - +11.3 at sign-off
     - 0.0 at sign-off
     - +19.2 at SS, +4.1 at FF (sign-off)
     - 0
     - 0 router markers; no DRC marker; no LVS short; 0 pins over the slew limit
     - 64,373 cells routed, 9,391.6 um2 of cells
     - :doc:`release-1.0`
   * - ``order-1``
     - bcf1a64, ECO of 21bb0ec
     - Scan chains ordered with the clock tree within 8% of their wire; clock tree to ECO (clock driver resized); full sign-off run with ``--record``: SIGNOFF PASS
     - +12.3 at sign-off
     - 0.0 at sign-off
     - +20.1 at SS, +3.8 at FF (sign-off)
     - 0
     - 1 router marker after 29 passes, cleared by the ECO's route; no DRC marker; no LVS short
     - 61,318 cells routed, 9,079.2 um2 of cells; 4,465 hold cells
     - :doc:`order-1`
   * - ``order-1b``
     - bcf1a64, ECO of 71c58f7
     - ``order-1``'s final database through the ECO with a hold repair after the clock resize; full sign-off run with ``--record``: SIGNOFF PASS
     - +12.3 at sign-off
     - 0.0 at sign-off
     - +23.2 at SS, +5.0 at FF (sign-off)
     - 0
     - 0 router markers after the ECO's route; no DRC marker; no LVS short
     - 61,327 cells routed, 9,080.1 um2 of cells; 4,474 hold cells
     - :doc:`order-1`
   * - ``order-2``
     - eaae06f
     - Each clock leaf whole to one chain, 10 um per buffer; clock tree and global routing
     - +50.0 at global routing
     - not read
     - +18.5 at SS, +10.0 at FF (global routing)
     - 0
     - not routed in detail
     - 60,256 cells, 8,973.1 um2; 3,430 hold cells
     - :doc:`order-2`
   * - ``order-3``
     - a3ea653
     - Each clock leaf whole to one chain, 20 um per buffer; clock tree and global routing
     - +37.5 at global routing
     - not read
     - +17.8 at SS, +10.0 at FF (global routing)
     - 0
     - not routed in detail
     - 60,272 cells, 8,982.0 um2; 3,336 hold cells
     - :doc:`order-3`
   * - ``release-1.1``
     - 729bf65
     - ``make signoff`` from a clean checkout with the scan order of ``order-1b``: every stage from synthesis to the ECO's GDS, full sign-off run (SIGNOFF PASS), ``--release`` run (SIGNOFF PASS), ``--record`` run, hand-off views and their checks; the final database is ``order-1b``'s, byte for byte
     - +12.3 at sign-off
     - 0.0 at sign-off
     - +23.2 at SS, +5.0 at FF (sign-off)
     - 0
     - 1 router marker after 29 passes, cleared by the ECO's route; no DRC marker; no LVS short; 0 pins over the slew limit
     - 61,327 cells routed, 9,080.1 um2 of cells; 4,474 hold cells
     - :doc:`release-1.1`
   * - ``lend-1``
     - bf1315d, with the clock tree fixes of 610430f
     - Release 1.2's first RTL from synthesis through the clock tree; the global route stopped with overflow
     - +8.4 after placement, -5.2 after the clock tree
     - 0.0 after placement
     - +13.6 at SS, -0.3 at FF (clock tree stage)
     - 10 after 30 extra iterations
     - not routed in detail
     - 50,821 cells at synthesis, 53,366 placed
     - :doc:`lend-1`
   * - ``lend-2``
     - 25840a7, flow of 610430f
     - The meet's completion in dispatch; from synthesis through the global route (0 overflow), stopped in the global route's repair by a router error (DRT-0073)
     - +0.7 after placement, -8.1 after the clock tree, +50.1 after the global route's setup repair
     - 0.0 after placement
     - +12.1 at SS, +5.5 at FF (clock tree stage); -14.7 ps left by the global route's hold repair when it stopped
     - 0 after 13 extra iterations
     - not routed in detail
     - 50,441 cells at synthesis, 52,861 placed; 1,696 hold buffers at the clock tree stage
     - :doc:`lend-2`

``runs/placed.png`` is written by ``make picture`` (``scripts/layout_picture.py``) from the placed database of ``place-4``, and ``runs/routed.png`` by ``make picture_final``, ``runs/layout.png`` by ``make picture_readme`` and ``runs/ir_drop.png`` by ``make ir_map``, all three from the ECO database of ``release-1.1``. ``runs/signoff.csv`` is written by ``signoff run signoff/enamel_tmu.toml --record`` and holds the figures of the ``--record`` run of ``release-1.1``.

Other records:

- :doc:`mutants-1`: the mutant draws on the RTL testbench and every survivor with its reason.
- :doc:`mutants-2`: the mutant draws and hand-made rule variants on release 1.2's RTL and testbench, and every survivor with its reason.
- :doc:`drc-draws-1`: nine more DRC draws on release 1.0's database, and the windows that the ten draws on it left unchecked.
- :doc:`drc-draws-2`: twenty more DRC draws on release 1.1's layout, and the windows that the 21 draws on it left unchecked.

route-7: scan chains regrouped by clock leaf, and the in-place ECO
==================================================================

The run repeats ``route-6`` from its scan-stitched database (``place-4``'s netlist, RTL of commit 2bd3e0b, the floorplan and placement of ``route-5``) with three changes to the flow: the scan chains are regrouped by clock leaf at the start of the repair after the clock tree and the leaf balance reaches 30 um instead of 40 um (commit 68dc58c), and the repair after global routing aims 80 ps beyond the setup limit instead of 50 ps (commit 0644b6a). ``make final`` at commit 0644b6a ran the clock tree and global routing on 8 threads (cores 7 to 14) and detailed routing on 14 (cores 1 to 14); ``make eco`` at commit 065c877 then ran the in-place ECO, and sign-off read its database. It is the run that the flow at HEAD rebuilds.

Clock tree and hold repair
--------------------------

.. code-block:: text

   Clock tree: balance pass 1 moved 116 of 425 leaves, 162 repeaters; free registers at 615.5 ps, 566.0 to 663.5, 607 beyond 30 ps
   Clock tree: balance pass 2 moved 55 of 425 leaves, 0 repeaters; free registers at 618.1 ps, 578.1 to 670.5, 168 beyond 30 ps
   Clock tree: balance pass 3 moved 14 of 425 leaves, 0 repeaters; free registers at 619.5 ps, 577.1 to 661.5, 136 beyond 30 ps
   Clock tree: free registers at 619.5 ps, gated registers -20.1 to 101.3 ps from them
   Scan: 10486 flops regrouped by clock leaf; leaf changes along the chains 7316 before, 3000 after
   [INFO RSZ-0046] Found 3959 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1309 hold buffers.
   Clock tree: setup WNS -0.5 ps at SS, hold WNS 16.6 ps at SS and 3.1 ps at FF

The regroup did what the trial on ``route-6``'s tree said it would: the repair after the tree found 3,959 hold endpoints below its 10 ps margin, against 7,390 in ``route-6``, and inserted 1,309 hold buffers against 7,176. The repair took 18 minutes. The design held 60,523 cells after it.

Global routing
--------------

.. code-block:: text

   Total          3490538       1311946           37.59%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 894177 um
   [INFO RSZ-0038] Inserted 293 buffers in 179 nets.
   [INFO RSZ-0094] Found 989 endpoints with setup violations.
   [INFO RSZ-0051] Resized 533 instances: 119 up, 0 up match, 0 down, 414 VT
   [INFO RSZ-0032] Inserted 20 hold buffers.
   Global routing: overflow 0, setup WNS 40.4 ps at SS, hold WNS 16.5 ps at SS and 6.3 ps at FF

The repair's own table ended at +77.3 ps against its 80 ps aim, but the judge, which times the same database after the incremental global route, read +40.4 ps, as ``route-6``'s judge read +41.8 ps with a 50 ps aim: the larger margin bought no slack in the judge's estimate. The worst path there is ``u_xbar`` return data into ``g_engine[3].u_engine.phase[5]``. The global route uses 894 mm of wire against 865 mm in ``route-6``; the regrouped chains are longer (40.8 mm of chain wire against 21.9 mm in the trial).

Detailed route and final database
---------------------------------

The router stopped after its 13 passes (iterations 0 to 12) with 138 markers, against 45 in ``route-6``, in 3 hours 1 minute on 14 threads. It converged more slowly from the start: 49,404 violations after the first pass (``route-6``: 42,688), 1,033 after the ninth (413), 196 after the twelfth (45 at the end of ``route-6``). All 138 markers lie in the south band at x = 160 to 260 um, 102 of them at x = 200 to 240 um, where ``route-6``'s were too: 60 metal spacing, 36 end-of-line keep-out, 29 shorts, 10 end-of-line spacing and 3 cut markers. ``scripts/hotspot_count.tcl`` counted the window at x = 200 to 240 um below y = 42 um in this run's ECO database and in ``route-6``'s (after its in-place ECO):

.. code-block:: text

   HOT r6eco: 6411 cells (1017 um2, 0.61 of 1680 um2), 35321 pins, 940 hold, 611 placement buffers, 390 clock cells, 1132 scan flops; scan link HPWL 58.3 mm, 11.4 mm touching the window
   HOT r7eco: 6070 cells (985 um2, 0.59 of 1680 um2), 33957 pins, 572 hold, 611 placement buffers, 402 clock cells, 1132 scan flops; scan link HPWL 82.5 mm, 16.7 mm touching the window

The window lost 341 cells and 1,364 pins, 368 of the cells hold buffers: most of the 5,867 hold buffers that the regroup saved lay elsewhere. The scan links that touch the window grew from 11.4 to 16.7 mm of half-perimeter (58.3 to 82.5 mm over the die), since the regrouped chains jump between leaves' clusters. Fewer cells and more chain wire crossing the window fits a route that got worse; that the chain wire is the cause was not tested. No antenna violation.

ECO
---

``make eco`` (commit 065c877) took 4 minutes. On the final stage's extraction:

.. code-block:: text

   ECO: routed database, setup WNS -14.4 ps at SS, hold WNS 20.6 ps at SS and 1.2 ps at FF
   Vt ECO: pass 1, 3 endpoints below 10 ps, 2 cells swapped, setup WNS 10.1 ps at SS
   Vt ECO: slew pass 1, 10 drivers of pins over the limit, 10 swapped
   Vt ECO: slew pass 2, 6 drivers of pins over the limit, 5 swapped
   Vt ECO: slew pass 3, 6 drivers of pins over the limit, 0 swapped
   ECO: after 17 threshold-voltage swaps, setup WNS 10.1 ps at SS, hold WNS 20.6 ps at SS and 1.2 ps at FF
   ECO: 43 pins over the slew limit at SS
   ECO: not met by 17 swaps, no routing

The route lost 55 ps of setup against the judge's estimate (``route-6``: 70 ps). Two swaps met setup. The 43 pins over the slew limit sit on a few long nets driven by small placement buffers, such as ``net13555``: 184 um of wire, two thirds of it on M2 to M4, from a ``BUFx3`` already of the fastest kind to four loads, 0.4886 ns at SS. Swaps cannot reach them; a larger driver or a buffer can, and only the routed ECO (``TMU_ECO_ROUTE=1``) adds those, whose router has always stopped with DRT-1231.

Sign-off run
------------

``signoff run signoff/enamel_tmu.toml -D variant=eco --out build/signoff/full7`` printed ``SIGNOFF FAIL``: 22 checks passed; slack failed only because its pending row had nothing left to hold, record on ``route-6``'s recorded figures, and clocks and drc on items that ``route-6``'s pending rows did not name; routing, lvs and electrical were open under their rows. It ran for about 15 minutes.

- Slack passes: setup +10.1 ps at SS (``u_xbar.engine_return_word[362]`` to ``g_engine[1].u_engine.phase[6]``), +193.0 ps at TT; hold +20.6 ps at SS, +10.8 ps at TT, +1.2 ps at FF (``u_retire.write_entry[93]`` into the window regfile's write data); outputs +243.9 ps at SS. Scan shift: setup +4.90 ns at SS.
- Clocks fail: port skew 69.5 ps at SS against 55.6 ps (3 of 570 port registers over, worst ``u_retire.slot_valid[61]`` at the east edge), 54.8 ps at TT and 46.2 ps at FF; ``route-6`` had 35.1, 29.0 and 26.2 ps with the balance reaching 40 um. Clock-pin slew 69.0 ps at TT on 2 of 10,486 register clock pins (``u_cmd_in.g_window.next_sequence[14]``), against 48.2 ps in ``route-6``.
- Electrical: slew over 0.32 ns on 43 pins at SS, 29 at TT and 30 at FF, worst 0.4886 ns (above); capacitance passes.
- IR drop passes: 2.05% on VSS and 2.79% on VDD at ``u_bin_a``. Power 128.5 mW on the workload at SS.
- DRC: M4.S.2 (6 markers), M4.AUX.3 (4) and M6.S.1 (8), all at the router's markers at x = 205 to 235 um.
- LVS: 24 shorts, the router's.
- Routing: the router's 138 markers.
- Cells: 61,222 placed (``route-6``: 64,032), 9,066 um2 of cells, SLVT 619 (1.0%).

signoff/pending was then rewritten for this run: the slack row was removed, rows were added for port skew, clock-pin slew and M4.S.2, and the others now give this run's figures. The run repeated with the new rows and ``--record`` (``--out build/signoff/full7_rec``, about 18 minutes) printed ``SIGNOFF OPEN``: 23 checks pass, and routing, drc, lvs, clocks and electrical are open under their rows; ``runs/signoff.csv`` holds its figures.

Project checks
--------------

``make -j4 xcheck scan_flush_final check_final check_final_fails bank_slack clock_slew clock_slew_fails picture_final`` on the ECO database (cores 8 to 14):

- ``xcheck``, ``scan_flush_final`` (16 chains of 655 and 656 flops, the regrouped order, every bit through), ``check_final`` (SLVT 1.0%, 0.611 of the rows) and ``check_final_fails`` pass.
- ``bank_slack`` passes, worst +14.0 ps (bank 0's request); ``route-6`` failed it by 24.9 ps before its ECO.

  .. code-block:: text

     bank   request ps     input ps    return ps
     0            14.0         14.0        102.9
     1            33.6         24.3        163.3
     2            26.3         26.3         95.2
     3            79.4         79.4         27.7
     4           197.3        197.3        163.9
     5           138.7        138.7        121.0
     6            75.8         75.8        124.2
     7            33.3         33.3        107.2

- ``clock_slew`` fails at TT on 9 of 18,795 tree pins, worst 92.1 ps at ``clock_split15703/A``, the same pin as in ``route-6`` (81.8 ps), then ``clock_balance16606/A`` (89.8 ps) and ``clock_split15614/A`` (81.6 ps): the 30 um span did not cure the leaves that the balance moves. ``clock_slew_fails`` fails at 10 ps, as it must.
- ``picture_final`` wrote ``runs/routed.png`` from the ECO database.

Next
----

- The route: ``route-7`` kept fewer cells in the hotspot and still routed worse than ``route-6``, with 5.3 mm more scan-link wire touching it. Keep the regroup within a chain's own neighbourhood (regroup only where it does not lengthen the link, or restitch by location inside each leaf's cluster), and judge the next change at global routing by the congestion at x = 200 to 240 um.
- Port skew and clock-pin slew: both passed with ``route-6``'s 40 um balance span and fail with 30 um. Go back to 40 um unless the slew of the balance repeaters' nets can be held another way.
- Slew on long nets after routing: the ECO's swaps leave 43 pins. Either the routed ECO's DRT-1231 is solved, or the repair at global routing keeps more slew margin on long nets.

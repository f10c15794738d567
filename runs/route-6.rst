route-6: a balanced free clock tree and slew margins at global routing
======================================================================

The run repeats ``route-5`` from its scan-stitched database (``place-4``'s netlist, RTL of commit 2bd3e0b, the floorplan and placement of ``route-5``) with two changes, both at commit 91e123a: the clock tree stage balances the free registers' leaves, and the repair after global routing keeps slew and capacitance inside Liberty's limits by a margin. It answers ``route-5``'s port skew miss (87.2 ps at SS against 55.6 ps) and its 210 slew pins. ``make final`` ran the clock tree and global routing on 8 threads (cores 7 to 14) and detailed routing on 14 (cores 1 to 14).

Clock tree
----------

In ``route-5`` the port registers over the limit were all on the free tree at the outline's ends: 18 ``u_retire.slot_valid`` registers at the east edge and ``u_regs`` registers at the west edge, whose leaves took the clock 45 to 85 ps after the mean (``runs/route-5.rst``). The split of long tree nets keeps the loads of one net in step, but not the branches of the tree, so the ends of the strip come late.

``flow/cts.tcl`` now moves each free leaf whose registers arrive more than 30 ps (``TMU_LEAF_BALANCE_PS``) from the free registers' mean to the tree net above some leaf whose arrival brings them nearest to it, after the root's delay chain and before the gates' chains, which then align to the new mean. A first pass may reach a net up to 100 um away through ``BUFx8`` repeaters 40 um apart, counted at 20 ps each; two more passes measure again and move leaves within 40 um only. A net takes at most two moved leaves in a pass. Tried by hand on ``route-5``'s finished tree, the same passes left 2 of 10,506 registers beyond 45 ps of the mean, against 919, and the worst clock net's slew in placement estimates at SS stayed at 68.4 ps.

The bank macros' taps now start their repeaters at the access gate clone that clocks most of the channel's registers, where the net they hang on lies, instead of at the registers' centre.

.. code-block:: text

   Clock tree: 62 clock gates, 447 clones for regions of 30 um
   Clock tree: 67 long tree nets split, with 295 buffers and repeaters
   Clock tree: 509 gates rebuilt with 805 leaf buffers, 1952 tree cells removed
   Clock tree: free registers delayed by 51.6 ps in 2 stages, for a target of 51.5 ps
   Clock tree: balance pass 1 moved 116 of 425 leaves, 113 repeaters; free registers at 614.3 ps, 566.2 to 665.5, 284 beyond 30 ps
   Clock tree: balance pass 2 moved 26 of 425 leaves, 0 repeaters; free registers at 618.7 ps, 579.6 to 656.6, 677 beyond 30 ps
   Clock tree: balance pass 3 moved 64 of 425 leaves, 0 repeaters; free registers at 620.2 ps, 573.1 to 658.6, 166 beyond 30 ps
   Clock tree: free registers at 620.2 ps, gated registers -19.6 to 100.6 ps from them
   Clock tree: setup WNS -4.2 ps at SS, hold WNS 16.7 ps at SS and 2.7 ps at FF

The free registers now span 573 to 659 ps, against 456 to 607 ps in ``route-5``. The count beyond 30 ps rose after the second pass, whose moves raised the mean by 4.4 ps, and fell after the third; a fourth pass was not tried.

Three trees were then timed the same way, each from the same scan-stitched database with placement estimates at SS before repair (a script of our own that loads the database as the repair stage does): ``route-5``'s stage (commit f4cce05), this run's, and a variant of this run's that moves only leaves holding registers at ports. The variant found the registers at ports by walking from the ports through logic, 539 of them, against the 569 that sign-off counts by timing paths; the difference was not examined.

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers at ports, against the mean of all registers (ps)
     - Hold endpoints failing before repair
     - Setup WNS before repair (ps)
   * - ``route-5``
     - -78.6 to +82.7
     - 3,779
     - -390.3
   * - ``route-6``, every free leaf
     - -25.2 to +47.2
     - 3,851
     - -403.4
   * - only leaves with registers at ports
     - -20.5 to +45.3
     - 3,708
     - -396.6

The same script's hold TNS before repair was -71,156 ps for ``route-5``'s tree, -61,546 ps for this run's and -65,242 ps for the variant, so the balance costs no hold in these estimates. The repair after the tree found 7,390 hold endpoints (with its 10 ps margin) and inserted 7,176 hold buffers; ``route-5``'s final database holds 7,518 hold buffers, 336 of them from global routing, so its tree took about as many (``runs/route-5.rst`` first gave 2,633, a figure that its database does not bear out). The repair brought setup from -294.5 ps (the enables of the engines' job gate clones, as in ``route-5``) to -4.2 ps.

The balance has a cost in cells: the gates' delay chains hold 1,432 buffers against 1,137 in ``route-5``, because the free registers' mean, which the chains align to, rose from 604.7 to 620.2 ps, and the balance added 113 repeaters.

Global routing
--------------

The repair after global routing now also keeps slew 30% and capacitance 20% inside Liberty's limits (``SLEW_MARGIN``, ``CAP_MARGIN`` in ``BACKEND_GRT_MARGINS``): it found 139 slew and 1 capacitance violations at those margins and inserted 201 buffers in 119 nets (``route-5``: 24 slew violations at the limit itself).

.. code-block:: text

   Total          3490492       1272424           36.45%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 865100 um
   [INFO RSZ-0094] Found 443 endpoints with setup violations.
   [INFO RSZ-0046] Found 297 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   Global routing: overflow 0, setup WNS 41.8 ps at SS, hold WNS 16.4 ps at SS and -0.3 ps at FF
   Global routing: ready for detailed routing

Setup at SS is 36.9 ps better than ``route-5``'s global route; hold at FF misses by 0.3 ps in global-route estimates, where ``route-5`` kept 9.6 ps. The 443 setup endpoints are those below the 50 ps margin. The route has 64,032 cells before fill (``route-5``: 63,136 at the same point).

Hold repair and the scan chains
-------------------------------

A script of our own timed the tree of this run before repair, as the repair stage loads it, and listed the 3,851 hold endpoints that fail without margin: 2,602 are scan inputs (SI, TNS -42,757 ps of -68,287 ps), 658 flop data inputs and 591 macro inputs. In the south band at x = 200 to 255 um, where ``route-5``'s router left its markers among the crossbar and engines, 500 of the 604 failing endpoints are scan inputs. ``route-5``'s final database holds 1,158 hold buffers in that area, beside 667 placement buffers and 313 delay-chain buffers. The chains are stitched by location before the tree is built, and a chain passes from one clock leaf to another at 7,316 of its 10,486 links; such a link has no logic between its flops, so any skew between the two leaves is a hold path.

A trial on this run's tree regrouped each chain by clock leaf, keeping its flops, ports and course but taking all the flops of a leaf together where the chain first meets the leaf (3,000 leaf changes along the chains). It left 969 failing scan inputs (TNS -15,407 ps) and 2,136 failing endpoints in all (TNS -39,969 ps), for 40.8 mm of chain wire against 21.9 mm. After this run the step went into the flow, at the start of the repair after the clock tree (``flow/scan_regroup.tcl``), together with a balance span of 30 um instead of 40 um (see the next section); no run has yet carried either through routing.

Detailed route and final database
---------------------------------

``make final`` routed the global-route database in detail on 14 threads (cores 1 to 14), with the router stopped after 12 iterations, then added fill and wrote the final database and the GDS. The route took 2 hours 55 minutes with a peak of 26.1 GB, and left 45 markers (12 shorts, 29 metal spacing and 4 cut spacing on V3 and V4) against ``route-5``'s 33, all in the south band at x = 172 to 252 um, 36 of them at x = 200 to 240 um. It has 741,700 um of wire and 870,539 vias; the antenna check after routing found no violation.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it (``route-5``)
     - Minutes on 14 threads
   * - 0 (first pass)
     - 42,688 (42,869)
     - 16.5
   * - 1
     - 13,441 (12,708)
     - 23.6
   * - 2
     - 11,808 (11,866)
     - 20.4
   * - 3
     - 2,845 (2,479)
     - 15.1
   * - 4
     - 1,575 (1,320)
     - 10.1
   * - 5
     - 1,134 (688)
     - 9.2
   * - 6
     - 763 (509)
     - 9.5
   * - 7
     - 509 (352)
     - 6.9
   * - 8
     - 413 (222)
     - 8.1
   * - 9
     - 358 (195)
     - 11.8
   * - 10
     - 237 (73)
     - 10.3
   * - 11
     - 61 (39)
     - 11.8
   * - 12 (last)
     - 45 (33)
     - 21.4

From the fourth iteration on, this route kept more markers than ``route-5``'s at each step. After the tenth, 197 of its 237 violations lay at x = 200 to 240 um and y = 20 to 40 um.

Project checks on the final database
------------------------------------

``make -j4 xcheck scan_flush_final check_final check_final_fails bank_slack clock_slew clock_slew_fails picture_final`` ran beside the sign-off run:

- ``xcheck`` and ``scan_flush_final`` pass (16 chains of 655 and 656 flops).
- ``check_final`` passes: outline 4.03, pins on their edges, 16 chains, 509 of 509 clock gate test enables on ``scan_en``, SLVT 0.5% (291 of 64,032 cells), 0.629 of the rows used with fill left out. ``check_final_fails`` fails on its cut chain and SLVT cells, as it must.
- ``clock_slew`` fails at TT on 2 of 18,725 tree pins, both left by the leaf balance: 81.8 ps at the input of ``clock_split15703``, a leaf node fed by a balance repeater 31 um away, and 61.5 ps at the input of ``clock_repeater15629``, whose net took two balanced leaves on the far side of its driver and spans 58.5 um. The bank macro taps that exceeded 60 ps in ``route-5`` no longer do. A trial of the clock tree stage with the balance's reach and repeater spacing cut from 40 to 30 um (the split span) left 136 free registers beyond 30 ps of their mean (166 in this run) and its worst clock net at 57.2 ps at SS in placement estimates (this run's tree: 59.4 ps, on a split net that took leaves up to 79 um across). At SS the worst is 89.7 ps, at FF 78.4 ps. ``clock_slew_fails`` fails at 10 ps, as it must.
- ``bank_slack`` fails on 5 of 24 path groups at SS:

.. code-block:: text

   bank   request ps     input ps    return ps
   0           -24.9        -24.9        156.0
   1            12.3         12.3        187.0
   2            -1.0         -1.0        115.4
   3            85.4         85.4         -7.8
   4           158.2        158.2        154.6
   5           113.8        113.8        149.9
   6            27.1         27.1        145.9
   7            30.2         30.2        146.2

- ``picture_final`` wrote ``runs/routed.png`` from this database.

Sign-off run
------------

``signoff run signoff/enamel_tmu.toml -D variant=base --record --out build/signoff/full6`` printed ``SIGNOFF FAIL``: 22 checks passed; routing, lvs, slack and electrical were open under their pending rows; drc and clocks failed only on pending rows written for ``route-5`` that nothing now fails under. It ran for about 16 minutes. ``runs/signoff.csv`` holds its figures.

- Clocks pass. Port skew is 35.1 ps at SS, 29.0 ps at TT and 26.2 ps at FF (at most 55.6 ps, 0 of 569 port registers over; ``route-5``: 87.2, 68.1 and 56.7 ps). Clock-pin slew is 48.2 ps at TT (at most 60).
- Slack: setup -28.3 ps at SS on 121 of 22,885 endpoints (-961.5 ps in all), worst ``u_hdr_in.head_bins[25]`` to ``u_hdr_in.head[98]`` through the header queue's bin match and about 0.9 ns of logic and placement buffers. The global route had estimated +41.8 ps, so the route lost 70 ps (``route-5``: 11 ps, ``route-4``: 51 ps). Setup at TT is +173.7 ps. Hold passes: +16.5 ps at SS and +2.6 ps at FF. Outputs pass (+270.5 ps).
- Electrical: slew over 0.32 ns on 9 pins at SS, worst 0.3306 ns at ``_45980_/B2`` (``route-5``: 210 pins, 0.441 ns); TT, FF and capacitance pass.
- IR drop passes: 2.05% on VSS and 2.79% on VDD. Power is 128.2 mW on the workload at SS (``route-5``: 127.1 mW).
- DRC: 2 markers of M4.AUX.3 at (206.1, 31.3) um and 6 of M6.S.1 at (251.1, 28.8) and (206.4, 30.4) um, at the router's markers; the cell-level markers that stock blocks have aside, no other rule fails.
- Routing and LVS: the router's 45 markers (12 of them shorts on M2 to M4), 9 shorts by sign-off's own count, and 7 LVS shorts at the same places.

signoff/pending was then rewritten for this run: the port skew row and the DRC rows for M6.AUX.3, M7.S.1 and V6.S.1-2-3 were removed, a row for M4.AUX.3 was added, and the other rows now give ``route-6``'s figures. The run repeated with the new rows (``--out build/signoff/full6_open``) printed ``SIGNOFF OPEN``: 24 checks pass, and routing, drc, lvs, slack and electrical are open under their rows; its figures lie within 2% of the record.

ECO
---

``make eco`` ran the ECO stage on this run's final database with the flow of commit d12d9ce, whose ``flow/eco.tcl`` clears the standard cells' stored access points before routing again, on 14 threads. Its repair, timed on the final stage's extraction, found the 121 setup endpoints of sign-off (-28.3 ps) and met setup by resizing 22 cells (6 up, 16 to a faster Vt), added 30 hold buffers for its 10 ps margin and 1 buffer for 3 slew violations; 161 cells changed and 335 nets lost their wires. Pin access ran for every standard cell. The router passed its first pass (3,306 violations after it) and its second (1,690), the first time an ECO route has passed its first pass, and then stopped at 20% of its third pass with DRT-1231 on ``g_engine[0].u_engine.cpl_entry[84]$_DFF_P_/SI``, a scan input of a flop that the ECO had not touched. Clearing the stored access points therefore delays the stop but does not remove its cause, and no ECO database exists.

In-place ECO
------------

``flow/eco.tcl`` of commit 065c877 first repairs in place: it swaps cells to their twins of another threshold voltage (``flow/eco_vt.tcl``), which have the same size, pins and obstructions on routing and cut layers, so that every wire and fill cell stays. Each pass takes the worst path into each endpoint below 10 ps at SS and swaps the two cells of its data part with the longest stage delays; swaps on failing hold paths at SS or FF are undone; the drivers of pins over the slew limit are swapped last. The stock ``repair_timing -sequence vt_swap`` had stopped with a segmentation fault on this database. The script ran on this run's final database and its final stage's extraction outside ``make`` (a work folder of its own, cores 0 to 5), followed by the flow's final report and GDS steps:

.. code-block:: text

   ECO: routed database, setup WNS -28.3 ps at SS, hold WNS 16.5 ps at SS and 2.6 ps at FF
   Vt ECO: pass 1, 230 endpoints below 10 ps, 98 cells swapped, setup WNS -13.6 ps at SS
   Vt ECO: pass 2, 74 endpoints below 10 ps, 34 cells swapped, setup WNS -7.0 ps at SS
   Vt ECO: pass 3, 19 endpoints below 10 ps, 22 cells swapped, setup WNS -5.5 ps at SS
   Vt ECO: pass 4, 5 endpoints below 10 ps, 6 cells swapped, setup WNS 7.1 ps at SS
   Vt ECO: pass 5, 1 endpoints below 10 ps, 2 cells swapped, setup WNS 11.6 ps at SS
   Vt ECO: slew pass 1, 3 drivers of pins over the limit, 3 swapped
   Vt ECO: slew pass 2, 1 drivers of pins over the limit, 1 swapped
   Vt ECO: slew pass 3, 0 drivers of pins over the limit, 0 swapped
   ECO: after 166 threshold-voltage swaps, setup WNS 11.6 ps at SS, hold WNS 16.5 ps at SS and 2.6 ps at FF
   ECO: 0 pins over the slew limit at SS
   ECO: met by 166 swaps, no routing

A full sign-off run on that database (``-D variant=eco``, not recorded) printed ``SIGNOFF FAIL`` with 23 checks passing: setup +11.6 ps at SS and hold +2.6 ps at FF, the same as the ECO's own figures, and no pin over a slew or capacitance limit, so slack and electrical failed only because their pending rows had nothing left to hold; record failed on the recorded setup figure (-28.3 ps); routing, drc and lvs stayed open on the router's markers, unchanged. ``scripts/bank_slack.tcl`` on the same database passed, worst +12.3 ps (request, bank 1). Power stayed at 128.2 mW.

Next
----

- Run the back end again from the clock tree with the scan chains regrouped by leaf and the 30 um balance (commit 68dc58c), and judge the hold buffers, the hotspot's density and the route at global routing.
- The ECO's DRT-1231: three runs on two databases stopped on the scan input of an untouched flop; the cause is still not found. Without it the last repair after routing has no router, and this run lost 70 ps of setup between global and detailed routing on the header queue's bin-match paths, which global routing's margin of 50 ps did not cover.
- The placement that centres the crossbar and engines with their select logic stays the lever for the router's hotspot at x = 200 to 240 um.

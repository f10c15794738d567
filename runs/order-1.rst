order-1 and order-1b: scan chains ordered with the clock tree, within the wire limit
====================================================================================

The run is ``make grt``, then ``make eco`` and ``make signoff``, with ``TMU_SCAN_ORDER=1`` (``TMU_SCAN_ORDER_MEMBERSHIP=stitched``, ``TMU_SCAN_ORDER_WEIGHT=cap``), in a clone of commit bcf1a64 whose build folder started from release 1.0's placed database and scan stage (their keys matched, so synthesis, floorplan and placement did not run; the scan stage ran again and wrote the same chains). The ECO stage ran with the ECO of commit 21bb0ec (``flow/eco.tcl`` and its recipe as of that commit), which routes again the nets of the markers that the detailed route leaves and resizes the driver of a slow clock net; every stage before it is bcf1a64's. The clock tree stage ran from 21:46 to 22:05, global routing to 22:23, detailed routing from 22:24 to 23:32 (14 threads), the final ECO from 01:00 to 01:21, and ``signoff run signoff/enamel_tmu.toml -D variant=eco --record --out build/signoff/full`` (cores 0 to 6) from 01:23 to 01:43. Two earlier ECOs on the same database are described under Sign-off.

What the order changes
----------------------

The chains are stitched by place before the clock tree exists (``flow/scan_stitch.tcl``): each of the 16 chains takes a band of flops from south to north, runs west along its southern half and back east along its northern half. The step added in ``flow/scan_order.tcl`` runs in the clock tree stage's repair session, after the tree is built and before hold repair. It keeps each chain's flops, ports and length and orders them again (``flow/scan_order.py``).

Why the links need delay
~~~~~~~~~~~~~~~~~~~~~~~~

A scan link has no logic between its two flops. On release 1.0's tree before repair (the same tree as this run's: the tree is built before the order changes), read in the flow's own session with both corners loaded:

- No link inside one clock leaf fell short of the repair's target of 10 ps (3,170 links). 5,253 of the 7,300 links between two leaves did.
- The cause is not the leaves' skew alone. The SDC derates cell and net delays by 0.95 early and 1.05 late. A hold check takes the launch clock early and the capture clock late, and the pessimism removed for the clock path that the two flops share (clock reconvergence pessimism) covers only the shared part; about a tenth of the clock below the point where the two paths part is lost to the derates. The worst hold path of release 1.0's sign-off at FF (+4.1 ps, in func) is such a link, between the leaves of two clock gate cells: the clocks part at ``clkbuf_4_14__f_clk`` (208 ps from the port) and reach the two flops 120 and 148 ps below it, and 26.4 ps of pessimism is removed at the shared point. On the links that this run's order leaves between two gate cells, the capture clock arrives 77 to 195 ps (10th to 90th percentile, median 119 ps) below the parting point at FF.
- Each link's hold slack at each corner is therefore close to K + early(A) - late(B) + credit(A, B), with the clock arrivals at the two CLK pins and the late less early arrival at the last shared clock pin. K, fitted per corner as the median over the stitched links, was 17.9 ps at FF and 45.1 ps at SS. The step charges a predicted hold buffer for every 30 ps that a link falls short of the target.

The order
~~~~~~~~~

Each chain is ordered by local search (2-opt and moves of 1 to 16 flops, over each flop's 24 nearest neighbours and 6 nearest of its own leaf) for the least of wire plus a charge per predicted buffer. The charge (um of chain wire per buffer) is the largest of 0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 17, 20, 25 and 30 for which the chain's wire stays within 8% of its stitched order; the flow's bar is 10% over all chains, and legalization moves flops after the order is chosen. The chains took charges of 6 to 14:

.. code-block:: text

   Scan order: K fitted fast 17.9 ps, slow 45.1 ps
   Scan order: stitched: wire 22144 um, 7300 links between clock leaves, 6024 predicted short of 10 ps, 7047 predicted hold buffers
   Scan order: ordered: wire 23533 um, 4102 links between clock leaves, 2181 predicted short of 10 ps, 2312 predicted hold buffers

The prediction for the stitched order (7,047 buffers) lies 21% above the hold cells that release 1.0's clock tree stage put on its links (5,813; 1,154 of them also drove a functional load, which the repair counts once). For this order it lies 3% above them (2,242 at the clock tree stage, 2,371 after global routing).

Results
-------

Every figure is from this run's final database (ECO variant), measured as release 1.0's were: hold cells and cell area by ``scripts/cell_kinds.tcl``, the links' delay cells and chain wire by ``scripts/scan_links.tcl`` (hold cells on the links, their own and those shared with functional loads), markers by ``scripts/marker_window.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - order-1
     - order-1b
     - Target
     - Met by order-1b
   * - Hold repair cells (``hold*``)
     - 7,509
     - 4,465
     - 4,474
     - at most 2,000
     - no
   * - Hold cells on scan chain links
     - 6,046 (4,888 own, 1,158 shared)
     - 2,371 (1,881 own, 490 shared)
     - 2,376 (1,886 own, 490 shared)
     - at most 1,000
     - no
   * - Cell area, fill, taps and macros left aside
     - 9,391.6 um2
     - 9,079.2 um2
     - 9,080.1 um2
     - at most 8,900 um2
     - no
   * - Scan chain wire
     - 22,145 um
     - 23,534 um (+6.3%)
     - 23,534 um (+6.3%)
     - at most 24,360 um (+10%)
     - yes
   * - Hold slack at FF, func (sign-off)
     - +4.1 ps
     - +3.8 ps (+3.786)
     - +5.0 ps (+5.016)
     - at least +4.1 ps
     - yes
   * - Logic power at SS on the workload (sign-off, total less macros)
     - 20.249 mW
     - 20.160 mW
     - 20.160 mW
     - lower
     - yes
   * - Its leakage
     - 0.894 mW
     - 0.879 mW
     - 0.879 mW
     - lower
     - yes

Routing and timing along the way:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - order-1
   * - Clock tree stage: hold cells, setup and hold WNS
     - 7,176; -4.2 ps at SS, +16.7 at SS, +2.7 at FF
     - 4,247; -0.6 ps at SS, +19.2 at SS, +7.3 at FF
   * - Global routing: overflow, setup and hold WNS
     - 0; +50.0 ps at SS, +19.5 at SS, +6.1 at FF
     - 0; +37.2 ps at SS, +21.6 at SS, +10.0 at FF
   * - Global route demand in the hotspot (x 200 to 240 um, y below 42 um)
     - 146,360 um of guides
     - 143,775 um
   * - Detailed route markers after iterations 5, 10, 15 (in the hotspot)
     - 295 (186), 47 (43), 16 (12)
     - 199 (182), 13 (12), 7 (6)
   * - Detailed route: passes, markers left
     - 19 passes, 0
     - 29 passes (the limit is 30), 1: a short between ``g_bank[1].u_bank.link_read[46]`` and VSS on M4 at (206.1, 30.8) um, in the hotspot, left from the 22nd pass on
   * - ECO: swaps, slew split, route
     - 33 swaps; 1 net split; 2 nets routed again in 6 passes, 0 violations
     - 28 swaps; 1 net split (``net13555``, 4 loads); 1 clock driver resized (``clock_balance16594``, BUFx8 to BUFx16f); 21 nets routed again (those of the 2 changed cells, and the 17 at and around the marker) in 6 passes (396, 69, 40, 2, 2, 0), 0 violations
   * - ECO: setup and hold WNS after routing and extraction
     - +11.3 ps at SS, +19.2 at SS, +4.1 at FF
     - +12.3 ps at SS, +20.1 at SS, +3.8 at FF

The cells by kind (final database):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0
     - order-1
   * - Synthesis cells kept
     - 45,485 (7,262.1 um2)
     - 45,485 (7,261.9 um2)
   * - Clock tree
     - 3,797 (564.2)
     - 3,797 (564.3)
   * - Clock gate clones
     - 447 (136.9)
     - 447 (136.9)
   * - Hold repair
     - 7,509 (756.5)
     - 4,465 (449.2)
   * - Setup, slew and load repair
     - 6,556 (633.7)
     - 6,545 (628.7)
   * - Port buffers, tie cells, ECO split
     - 579 (38.1)
     - 579 (38.1)
   * - All but fill, taps and macros
     - 64,373 (9,391.6)
     - 61,318 (9,079.2)

Where the remaining hold cells are
----------------------------------

By the classes of ``scripts/scan_links.tcl`` (the links' own delay cells):

.. list-table::
   :header-rows: 1

   * - Link
     - Release 1.0: links, own cells
     - order-1: links, own cells
   * - Inside one clock leaf
     - 3,170, 0
     - 6,368, 0
   * - Two leaves under one clock gate cell
     - 151, 2
     - 430, 8
   * - Two leaves under two clock gate cells
     - 4,727, 2,804
     - 2,526, 1,276
   * - One leaf gated, one free
     - 995, 1,235
     - 166, 192
   * - Two free leaves
     - 1,427, 814
     - 980, 374

Two thirds of the remaining link cells lie on links between the leaves of two clock gate cells. The 509 gate cells (62 gates and their 447 clones, each clone over at most 30 by 30 um) overlap in place, so a chain that stays local passes from one to another. The step's own estimate of the shortfall on the links it leaves short: 371 within 5 ps, 500 within 5 to 10, 369 within 10 to 15, 377 within 15 to 20, 442 within 20 to 30 and 122 beyond.

The rest of the hold cells (2,094, against 1,463 in release 1.0) serve functional paths. Release 1.0's links carried 1,158 hold cells that also drove a functional load; where a link no longer needs delay, its functional path takes a cell of its own. ``make hold_floor`` (``scripts/hold_floor.tcl``) repeats the clock tree stage's repair on the tree before repair with every scan input taken out of hold: 2,488 hold cells with the 10,486 scan inputs left out of hold (release 1.0's tree, 8 threads; an earlier draft of the script on 1 thread gave the same count), against 7,176 with them in. No chain order can save those cells, so the target of 2,000 hold cells cannot be met by the order alone, and with them the cell area cannot fall below about 8,890 um2 however few cells the links keep.

What the order can reach
------------------------

``flow/scan_order.py`` run on this run's dump (the folder ``scan_order`` under the clock tree stage's objects), with a fixed charge per buffer or with each clock leaf given whole to one chain first (``--membership leaf``), gives its own estimate of wire and buffers. These were not all routed; ``order-2`` and ``order-3`` routed two of them to global routing, and their links' hold cells came within 1% and 5% of the estimate:

.. list-table::
   :header-rows: 1

   * - Flops per chain
     - Charge (um per buffer)
     - Chain wire (um)
     - Predicted hold buffers on links
   * - as stitched
     - 0 (wire alone)
     - 21,753 with leaves whole; not run as stitched
     - 5,295
   * - as stitched
     - within 8% per chain (this run)
     - 23,533
     - 2,312
   * - as stitched
     - 8
     - 25,022
     - 2,140
   * - as stitched
     - 10
     - 26,313
     - 1,983
   * - as stitched
     - 12
     - 27,038
     - 1,899
   * - each leaf whole
     - 2
     - 24,002
     - 2,706
   * - each leaf whole
     - 3
     - 25,315
     - 2,168
   * - each leaf whole
     - 5
     - 27,536
     - 1,591
   * - each leaf whole
     - 10 (``order-2``)
     - 30,535
     - 1,113
   * - each leaf whole
     - 20 (``order-3``)
     - 33,211
     - 877
   * - each leaf whole
     - 30
     - 34,591
     - 823

Within the wire limit the estimate does not fall much below this run's 2,312 buffers; 1,000 buffers on the links take about 30% more chain wire. A stronger search (48 neighbours, moves of up to 24 flops) found 3% fewer buffers on three chains at the same charge. The tree would have to share much more of its path between gate cells to change that. Moving the gates' delay chains (2 to 4 buffers, about 30 to 60 ps at FF, below each gate cell's branch point) above it would remove about 3 ps of pessimism at FF and 5 at SS from a link between two gate cells; on this run's order the estimate then clears 107 of the 2,181 short links and 108 of the 2,312 buffers (5%). That change was not built.

Sign-off
--------

The first ECO (commit bcf1a64's) made 28 threshold-voltage swaps and a slew split, and left the detailed route's one short in place. That database was not signed off. The ECO now also routes again the nets at and around each marker (commit 13dd205), and the second ECO cleared the short: 19 nets routed again in 6 passes, 0 violations, setup +12.9 ps at SS, hold +20.1 ps at SS and +4.8 ps at FF. Its sign-off (``make signoff``) failed on two items:

- ``record``: the cell area read 9,079.1 um2 against the 9,391.6 recorded for release 1.0, beyond the 2% that the check allows. The run changes the figure on purpose; the final run below wrote its figures with ``--record`` in the clone, and the project's ``runs/signoff.csv`` keeps release 1.0's, since the flow's default did not change.
- ``make clock_slew``: 63.4 ps at TT on ``clock_split15703/A``, against the specification's 60 ps (release 1.0: 54.2 ps on the same pin). Its net, 36 um from ``clock_balance16594`` (BUFx8), read 22% more resistance than release 1.0's route of it (2,153 against 1,767 ohm, the same 17.2 to 17.9 fF). On its wires a BUFx12 driver read 59.9 ps at TT and a BUFx16f 57.7. The ECO now gives the driver of a buffer-driven clock net over 66 ps at SS the BUFx16f and routes its nets again (commits 1ac7638 to 21bb0ec; a first version also took in a clock gate's output net, which reads 68.0 ps at SS and under 55 at TT, and stopped).

The final ECO resized ``clock_balance16594`` to a BUFx16f: the worst tree pin then read 55.9 ps at TT (``clkbuf_leaf_237_clk_regs/A``), and the stronger driver brought its registers' clock earlier, taking the FF hold of ``u_cmd_in.entry[471]`` to ``u_cmd_in.head[111]`` from +4.8 to +3.8 ps.

The sign-off run on the final ECO database:

.. code-block:: text

   SIGNOFF PASS enamel_tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` was not applicable because the run wrote its 23 figures. Against release 1.0's sign-off, by ``scripts/compare_runs.py``: setup WNS +12.3 ps at SS (+11.3), +191.6 at TT, +262.0 at FF; hold +20.1 ps at SS (+19.2), +10.8 at TT (+11.9), +3.8 at FF (+4.1); scan shift setup +4.87 ns at SS; clock skew 139.1 ps (150.6), the sign-off's port skew 87.9 ps (99.3); clock-pin slew 43.8 ps (50.2); IR drop 2.79% (17.58 mV); power 128.15 mW (128.24), of which the logic 20.160 mW (20.249; internal 13.126, switching 6.155, leakage 0.879 against 0.894) by ``make power_split``; wire 733,824 um (738,710); 836,062 vias (854,675); DRC 0 markers in the 62 windows of the draw.

The project's own checks on that database (``make xcheck scan_flush_final check_final check_final_fails bank_slack clock_slew clock_slew_fails`` in the clone, after ``make scan_list`` wrote the chain list from its final netlist) passed, ``bank_slack`` on a second run: the first ran beside a second copy of the same command, started by mistake, and read a SPEF file that the other was writing. The clock slew read 55.9 ps at TT at worst (``clkbuf_leaf_237_clk_regs/A``), the bank table +19.1 ps at worst.

order-1b: the ECO with a hold repair after the clock resize
-----------------------------------------------------------

With hold at FF 0.3 ps under release 1.0's, ``order-1`` could not replace release 1.0's order. The ECO of commit 71c58f7 runs the hold repair to a 6 ps margin where it has resized a clock driver. ``order-1b`` is that ECO on ``order-1``'s final database, in a copy of the clone's build folder at another path (its ECO commands were run from the recipe by hand, since the stage keys then still held the checkout's path; commit 71c58f7 takes it out), 14 threads on cores 7 to 14:

.. code-block:: text

   ECO: after 28 threshold-voltage swaps, setup WNS 12.9 ps at SS, hold WNS 20.1 ps at SS and 4.5 ps at FF
   Clock ECO: clock_balance_net17040 read 71.2 ps at SS; its driver clock_balance16594 went from BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, 61.2 ps on the same wires
   ECO: hold WNS 4.5 ps after the clock resize, margin 6 ps
   ECO: 11 cells added or changed, 39 nets to route again, those of 1 router markers among them
   ECO: detailed routing left 0 violations
   ECO: after the ECO, setup WNS 12.3 ps at SS, hold WNS 23.2 ps at SS and 5.0 ps at FF

The route took 6 passes (446, 71, 42, 9, 9, 0). ``signoff run signoff/enamel_tmu.toml -D variant=eco --record --out build/signoff/full`` (cores 0 to 14, 01:56 to 02:11):

.. code-block:: text

   SIGNOFF PASS enamel_tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures went to ``runs/signoff.csv``. Against release 1.0's sign-off: hold +5.0 ps at FF (+4.1), +23.2 at SS (+19.2), +12.9 at TT (+11.9); setup +12.3 ps at SS (+11.3); clock-pin slew 43.8 ps (50.2); IR drop 2.79%; power 128.15 mW (128.24), the logic 20.160 mW (20.249) with 0.879 mW of leakage (0.894); 61,327 cells, 9,080.1 um2 by ``make cell_kinds`` (hold repair 4,474, 450.1 um2); hold cells on the links 2,376 (1,886 own, 490 shared); chain wire 23,534 um. The project's checks, run from their scripts with the same arguments as the make targets (the chain list from its final netlist, run ``order-1b``; the four-state reset simulation; the scan flush of the final netlist against that list; the floorplan, chain and SLVT check and its failure; the bank table, worst +19.2 ps; the clock slew at every tree pin in both modes at SS, TT and FF, worst 55.9 ps at TT, and its failure at 10 ps), all passed.

Verdict
-------

``order-1b`` improves on release 1.0 in every figure of the table above but the chain wire, which stays 3.7 points inside its limit, and signs off. Its order became the flow's default (``TMU_SCAN_ORDER=1``), with its chain list in ``doc/scan_chains.csv`` and its figures in ``runs/signoff.csv``; release 1.1 is its rebuild from a clean checkout, which has not run yet. The step as committed at 0ab9a2e (its stitching loop laid out again for ``MEMBERSHIP=leaf``), run in the flow's own session on release 1.0's tree before repair, wrote the same four dump files and the same order as ``order-1``'s step, byte for byte; that the rest of the rebuild repeats ``order-1b`` was not shown.

Three targets are missed, as ``order-2`` and ``order-3`` also missed them:

- Hold cells on the links, 2,376 against 1,000: within the wire limit the order's estimate does not fall much below 2,300, because links between two clock gate cells lose a tenth of their unshared clock to the derates. ``order-3`` met this target at 50% more chain wire.
- Hold cells, 4,474 against 2,000: the functional paths alone keep 2,488 (``make hold_floor``).
- Cell area, 9,080.1 um2 against 8,900: with 2,488 hold cells the area cannot fall below about 8,890 um2.

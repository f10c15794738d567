lend-1: release 1.2's first RTL through global routing
=======================================================

The RTL of commit bf1315d (the lend of the post reserve, posts searched without a reservation, and a meet of the two waiting queue heads in the engine, with the other head's fields carried in each engine's job register) was built from synthesis with the flow of release 1.1, 8 threads, in a scratch worktree. It stopped at the global route, and it found two faults in the clock tree stage, which commit 610430f fixes.

Synthesis and placement
-----------------------

Synthesis gave 50,821 cells, 1,418 more than release 1.1's 49,403, and 10,837 flip-flops against 10,486. The outline no longer follows the synthesized area: at 50% the netlist would derive 342.5 x 84.9 um, and ``flow/floorplan.mk`` now keeps the RTL-freeze outline of 339.66 x 84.288 um, which starts at 0.512 of the rows.

.. code-block:: text

   Outline: this netlist derives 342.522 x 84.912 um, and the outline stays frozen at 339.660 x 84.288 um
   Setup at slow after placement: WNS 8.4 ps, TNS 0.0 ps, target -55.0 ps

Release 1.1 placed at +0.6 ps. The first synthesis of the change placed at +1.0 ps, and its path through the lend ran from the command ingress's input register through an adder for N and the floor's compares, 560 ps before it joined the dispatch decision (+5.6 ps at ``u_cmd_in.head_bins[49]``). The floor is now selected from constant compares by the queue count and the input register, with no adder, and the worst path after placement is the unreserved count's update (+8.4 ps), from an engine's free through the sum of the returns, which release 1.1 has too. The dispatch loop through the header queue's head no longer appears among the 30 worst endpoints.

Clock tree
----------

The first clock tree stopped in its second balance pass:

.. code-block:: text

   Clock tree: balance pass 1 moved 195 of 452 leaves, 152 repeaters; free registers at 620.7 ps, 570.7 to 673.0, 434 beyond 30 ps
   Error: cts.tcl, 90 Clock tree: no clock arrives at g_bank\[0\].u_bank.free_map\[214\]$_SDFF_PP1_/CLK

A leaf had been moved onto a tree net below itself, which closed a loop. The balance step now skips any net below the leaf's first repeater. With that fix the stage ran, but the passes made the spread worse:

.. code-block:: text

   Clock tree: balance pass 2 moved 47 of 452 leaves, 0 repeaters; free registers at 625.3 ps, 582.0 to 741.9, 224 beyond 30 ps
   Clock tree: balance pass 3 moved 15 of 452 leaves, 0 repeaters; free registers at 629.2 ps, 575.4 to 782.6, 263 beyond 30 ps

The latest registers were the register block's (``u_regs.index[1]`` at 805 ps), whose leaves hung below six balance repeaters of several other leaves' chains in series. A later pass had hung a leaf on another leaf's chain, and the walk to a leaf's first repeater then ran on into that chain, so moving the one leaf moved the other's chain with it. The hold repair then started at -237 ps on ``u_regs.index[1]`` and stopped on a tool error (``ODB-1200 InsertBufferBeforeLoads: Load pin '_84856_/SN' is not connected``). The walk now stops at a net with other loads, and no leaf is moved onto another leaf's repeater chain:

.. code-block:: text

   Clock tree: balance pass 3 moved 14 of 452 leaves, 0 repeaters; free registers at 626.2 ps, 586.1 to 655.1, 14 beyond 30 ps
   Clock tree: setup WNS -5.2 ps at SS, hold WNS 13.6 ps at SS and -0.3 ps at FF

Release 1.1's tree ended its third pass at 573.1 to 658.6 ps with 166 beyond 30 ps, and its stage at -0.6 ps setup and 19.2 and 7.3 ps hold.

Global route
------------

The global route ran all 30 extra iterations and stopped with 10 overflows in 7 gcells, where release 1.1 had none after 9:

.. code-block:: text

   Total          3487666       1443759           41.40%             3 /  0 / 10
   Congestion: Horizontal 300-310 um east, 36-42 um north       overflow      3
   Congestion: Horizontal 300-310 um east, 30-36 um north       overflow      2
   Congestion: Horizontal 300-310 um east, 48-54 um north       overflow      1
   Congestion: Horizontal 170-180 um east, 18-24 um north       overflow      1

The window of x = 296 to 314 um and y = 28 to 56 um, at the foot of bank 7's channel, held the cells below, counted on the global-routed databases:

.. list-table::
   :header-rows: 1

   * - Cells in the window
     - Release 1.1
     - lend-1
   * - Engine cells (all four engines)
     - 9
     - 85
   * - Header queue cells (``u_hdr_in``)
     - 0
     - 19
   * - Hold buffers
     - 43
     - 108
   * - Bank 7 cells
     - 108
     - 86

The engines had spread east into the corner where bank 7's buses turn west, pulled there by the 80 bits of the other head's fields that dispatch sent to every engine's job register, with the header queue's head bits that feed them. The next run (``lend-2``) keeps those fields in dispatch: the meet's completion is made of the two queue heads alone, so dispatch holds it in one register and sends it to the retire unit as a fifth writer, and each engine keeps only the meet's one bit. No detailed route was started on this database.

The floorplan check
-------------------

``scripts/check_floorplan.tcl`` now holds the starting utilization to the rule at RTL freeze (7,538.6 um2 of cells over 15,083.7 um2 of rows) and the die to the frozen outline, and reports the current netlist's starting utilization for information. On ``lend-2``'s placed database it passes (0.510 of the rows for the 1.2 netlist). On the same database, with a copy of the flow settings whose frozen outline was set to the 343.116 x 85.056 um that the first synthesis derived, it fails as it must:

.. code-block:: text

   FAIL outline: 339.660 x 84.288 um against 343.116 x 85.056 um frozen at RTL freeze
   Floorplan check: FAIL, 1 items failed

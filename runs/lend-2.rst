lend-2: release 1.2's RTL with the meet completion in dispatch, through global routing
========================================================================================

The RTL of commit 25840a7, in which dispatch holds the meet's completion and each engine carries only the meet's bit, was built from synthesis with the flow of commit 610430f, 8 threads, in a scratch worktree. The global route converged, and the stage then stopped in its repair loop on a router error. No detailed route was run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1 (``release-1.1``)
     - ``lend-1``
     - ``lend-2``
   * - Synthesis: cells, flip-flops
     - 49,403; 10,486
     - 50,821; 10,837
     - 50,441; 10,647
   * - Placement: setup WNS at SS, cells
     - +0.6 ps
     - +8.4 ps; 53,366
     - +0.7 ps; 52,861
   * - Clock tree balance, third pass: free registers, beyond 30 ps of their mean
     - 573.1 to 658.6 ps, 166
     - 586.1 to 655.1 ps, 14
     - 615.0 to 678.4 ps, 9
   * - Clock tree stage: hold buffers inserted, setup and hold WNS
     - 2,194; -0.6 ps at SS, +19.2 at SS, +7.3 at FF
     - not finished in this form (see :doc:`lend-1`)
     - 1,696; -8.1 ps at SS, +12.1 at SS, +5.5 at FF
   * - Global route: overflow, extra iterations
     - 0 after 9
     - 10 after 30 (stopped)
     - 0 after 13, usage 36.9%
   * - Repair after the global route: setup, hold
     - setup repaired; hold -10.7 ps at 188 endpoints, repaired to +10 ps
     - not reached
     - setup repaired to the 50 ps margin (+50.1 ps); hold -35.4 ps at 530 endpoints, stuck at -14.7 ps, then a router error

The worst path after placement is the allocator's free-map update in bank 2 (+0.7 ps, on the scan flip-flops' enable pins), which is release 1.1's logic, and the dispatch loop is not among the 15 worst endpoints. The clock tree's balance fixes of 610430f leave 9 free registers beyond 30 ps of their mean, and the hold repair at the clock tree stage inserted 1,696 buffers against release 1.1's 2,194.

The global route converged with no overflow:

.. code-block:: text

   Total          3489336       1288737           36.93%             0 /  0 /  0

Its timing repair then brought setup to the 50 ps margin, with 395 cells resized (285 of them to another threshold voltage), and the hold repair started at -35.4 ps on ``u_retire.cpl_data[52]/SI``. At the clock tree stage, with placement parasitics, the same kind of link (``u_retire.skid_first[63]`` to ``u_retire.cpl_data[60]/SI``) had +21.0 ps at FF, and its capture clock arrives 62.8 ps after its launch clock, the two retire clock gates having delay chains of different length. The repair added 329 buffers without moving the worst endpoint past -14.7 ps (``u_retire.cpl_data[60]/SI``), and the router's incremental pass then stopped the stage:

.. code-block:: text

   [ERROR DRT-0073] No access point for hold26133/A (BUFx2_ASAP7_75t_L).
   terminate called after throwing an instance of 'std::runtime_error'

The error ended the tool with signal 6, so no database of the stage was written and the failing buffer's place is not known.

A global route of the clock tree stage's database alone, with the flow's layer settings and no repair, shows where the hold went. With global-route parasitics the worst hold at FF is -22.2 ps (``u_cmd_in.head[93]/D``), and the retire unit's completion output links fail by up to -15.0 ps. On ``u_retire.cpl_data[36]`` to ``u_retire.cpl_data[52]/SI`` (-14.4 ps) both clocks come from the same gate's clones, but the capture clone's delay chain hangs on leaf buffer ``clkbuf_leaf_70_clk``, whose stage (its input wire and the buffer, driving 13.4 fF on 3 loads) takes 56.7 ps with the routed estimate against 26.8 ps with the placement estimate. The capture clock reaches ``cpl_data[52]`` at 433.7 ps and the launch clock ``cpl_data[36]`` at 339.7 ps. At the clock tree stage the same capture clone's registers took the clock at 396.9 ps (``cpl_data[60]``), so the routed estimate of that one leaf net moves them 37 ps later. The clock tree stage aligns the gates' delay chains with placement estimates, so a long tree net that feeds a chain moves its gated registers once the route is known. Why the hold repair then stops improving at -14.7 ps was not found. What is known is that the retire unit's completion output registers (``u_retire.cpl_data``), whose scan links carry the worst hold, lie at the east end of the south band, where ``lend-1``'s global route overflowed. Release 1.1's repair after its global route met hold at its 188 endpoints with 195 buffers.

Not run: the detailed route, fill, the ECO and sign-off. The hotspot's marker counts after passes 5, 10 and 15 therefore do not exist for release 1.2 yet.

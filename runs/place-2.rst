place-2: placement after the path fixes in the RTL
==================================================

The run repeated ``place-1`` on commit 2bd3e0b, a clean checkout run by ``.ci/run`` with an empty home directory, 8 threads and other jobs on the machine. Every CI step passed (``6 passed, 0 failed``) in 25 minutes, 13 of them in placement.

Cause and fix
-------------

``place-1`` met its target only after six minutes of repair, and its last miss was the 32-bit ``MATCH_COUNT`` incrementer, a ripple chain of half adders. Four paths were changed in the RTL: the event counters step as two 16-bit halves, the command queue head is a register loaded one cycle ahead with its bin kept one-hot, the allocator's bank pointer is a mask with an AND-OR select, and the engine looks up each candidate bank's phase before the choice. Nothing changes at the ports, and the bench figures stayed at 3.433 cycles per match and a 5-cycle hop at every bank.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-1`` (1a7bc62)
     - ``place-2`` (2bd3e0b)
   * - Cells at synthesis
     - 49,120
     - 49,403
   * - Placed cells
     - 52,423
     - 52,778
   * - SLVT share
     - 2.7%
     - 2.4%
   * - Setup WNS at SS
     - -50.1 ps
     - -28.1 ps
   * - Setup TNS at SS
     - -120.3 ps
     - -46.4 ps
   * - Hold WNS (ideal clocks)
     - -14.8 ps
     - -14.8 ps
   * - Worst unit pair
     - ``u_regs``, counter
     - ``g_bank[7]``, free map

.. code-block:: text

   Timing: slow setup WNS -28.1 ps, TNS -46.4 ps, hold WNS -14.8 ps over SS and FF (ideal clocks)
   g_bank[7] -> g_bank[7]                            -28.1          2
   Cells: 52778 standard cells, 1244 SLVT (2.4%, cap 25%)
   PASS  placement    2 of 2 items passed, 7 s
   PASS  exceptions   3 of 3 items passed, 52 s
   PASS  constrained  19 of 19 items passed, 52 s
   PASS  sdc          20 of 20 items passed, 52 s

The worst path now runs inside bank 7 from ``take_address`` to ``lowest_row``, the one-cycle update of the free map's lowest free row. Bank 7 sits at the east end, and the path is the same in every bank, so its cost is the bank's own logic and not a wire. It is the next candidate for a register stage.

Not checked in this run: the clock tree, routing and every check of the full sign-off.

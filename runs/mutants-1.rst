mutants-1: mutant draws on the RTL testbench
============================================

``signoff run signoff/enamel_tmu.toml --only coverage,mutants`` ran on the testbench and RTL of commit 4f1a889, with the default draw and with ``--seed 2`` and ``--seed 3``. The bars are 26 of 30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - Default
     - 29/30
     - 19/20
     - 14, 94
   * - Seed 2
     - 27/30
     - 19/20
     - 1, 6, 25, 101
   * - Seed 3
     - 30/30
     - 18/20
     - 91, 109

Line coverage is 100% and branch coverage 99.65%. The one arm not reached is the ``else`` of ``tmu_engine.sv`` line 509.

The first draw, at commit 1a7bc62, left survivors 2 (the allocator's stale view of a bank's lowest free row) and 106 (the engine's drop state for a search-only header). The pool run now reaches both: a search-only miss on a PRQ whose list has been emptied, and sixteen rows of one bank freed and then taken back to back. Both are caught.

Survivors that no port-level test can see, with the reason:

- 14: the write clock of a completion-window macro inverted. Its inputs change only on rising edges, so a write on the falling edge stores the same word, and the slot is never read in the cycle of its write.
- 94: a bank arbiter's round-robin order. The interface leaves the order of two engines on one bank free. The workload figure and every hop were unchanged under it.
- 6, 25, 101: each changes only timing that the interface leaves open (3.434, 3.440 and 3.486 cycles per match against 3.433).
- 109: a lost reset of the engine's ``tracker_wait_row``, which every operation writes before it reads it, from reading the RTL.

Survivors that stand open:

- 1: the watchdog's off condition at ``WATCHDOG_LIMIT`` = 0. The interface does not say whether cycles with the limit at 0 count towards a wait, so no test is written for it yet. The rule belongs in the specification first.
- 91: engine 3 unlocking its bin before its bank grant. It was not caught even with the post forced onto the last free engine. Reading the RTL suggests that a write's wait at the arbiter is shorter than the next operation's path to its first read, which would make the lock's extra cycle unobservable, but that has not been proved.

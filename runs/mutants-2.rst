mutants-2: mutant draws on the release 1.2 RTL and testbench
============================================================

``signoff run signoff/enamel_tmu.toml --only coverage,mutants`` ran on the working tree on top of bf1315d, with the default draw and with ``--seed 2`` and ``--seed 3``, on 4 cores each. Its RTL is bf1315d's, with release 1.2's pool rules (the lend of the post reserve, posts searched without a reservation, and waiting queue heads that meet), and its testbench and case files are the working tree's. The bars are 26 of 30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - Default
     - 29/30
     - 18/20
     - 14, 94, 109
   * - Seed 2
     - 27/30
     - 19/20
     - 8, 24, 29, 102
   * - Seed 3
     - 30/30
     - 18/20
     - 90, 109

Line coverage is 98.76% (797 of 807) and branch coverage 98.58% (347 of 352). The lines not reached are the upper-half carries of the five event counters (``tmu_regs.sv`` lines 180 to 204), which need more than 65,535 events of one kind between two resets.

Earlier draws on the same RTL, before two tests were added, left two survivors that are now caught:

- Seed 2's 97 inverted the next value of the flag that records an event during a search-only post's search, so a free during that search could be lost and the post would wait with room in the pool. ``test=pool`` now frees an entry by a header hit at nine offsets against a waiting post's walk (``pool_post_wake_during_search``).
- Seed 2's 1 kept engine 1's monitor from clearing its fire while ``WATCHDOG_LIMIT`` is 0, so the monitor did not fire again in the same wait once a limit was set again. ``test=watchdog`` now fires all four engine monitors in long walks, sets the limit to 0 and back, and expects a second fire in the same walks. The exhaustion case in ``test=pool`` does the same for the two queue monitors and the retire monitor.

The first coverage report also left the engine's branch for a meet after a walk that reaches the end of a non-empty list. ``pool_meet_after_walk`` reaches it, in both orders, and adds a header that matches both a stored post and a waiting wildcard post, which must take the stored one.

Survivors that no port-level test can show, with the reason:

- 14: the write clock of a completion-window macro inverted, as in :doc:`mutants-1`. Its inputs change only on rising edges, so a write on the falling edge stores the same word, and the slot is never read in the cycle of its write.
- 94 and 24: a bank arbiter's round-robin order (bank 0 takes the last eligible engine, and a pointer bit of bank 7 is stuck). The interface leaves the order of two engines on one bank free. 3.433 and 3.440 cycles per match against 3.433, and every hop still takes 5 cycles.
- 109 (default) and 8: the allocator's round robin among engines (the pointer moves without a grant, and a pointer bit is stuck). Which engine takes the next entry first changes only timing. 3.505 and 3.434 cycles per match.
- 29: the retire unit's round robin among engines' completion writes. Each completion is written at its own window slot, so the order of the writes changes only timing. 3.433 cycles per match.
- 102: engine 0 uses a prefetched bin row one cycle after it arrives, which changes only latency. 3.486 cycles per match.
- 109 (seed 3): a lost reset of engine 0's ``tracker_wait_row``, which every operation writes before the tracker reads it, from reading the RTL.

Survivor that stands open:

- 90: engine 3 stops waiting for its bank grant before it unlocks its bin, as survivor 91 of :doc:`mutants-1` did. 3.428 cycles per match, and every run passes. Reading the RTL, a posted write waits at most three cycles at a bank's arbiter, because every other engine holds one request at a time and the arbiter is round robin, while the next operation on the bin needs more cycles from the unlock to its first bank request. That has not been proved.

Rule variants
-------------

The draws seldom land in the new dispatch rules, so each rule was also changed by hand in a copy of the RTL outside the checkout, and ``test=pool`` was run on each copy. The project's RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Rule changed
     - Caught by
   * - No lend (release 1.1's rule)
     - 19 of 23 sub-cases, among them ``pool_lend_without_posts`` and ``pool_stall_at_reserve``
   * - Lend only while the window is full
     - The same 19
   * - Lend at all times
     - ``pool_reserve_kept_for_admitted_post``
   * - Lend without its floor of two entries per untried post
     - ``pool_lend_with_full_window`` at 6 free entries (the RTL's assertion ``header_keeps_reserve`` fires first)
   * - Lend without its full-window condition
     - ``pool_lend_with_full_window`` at 10 free entries
   * - No meet
     - 6 sub-cases, among them ``pool_waiting_heads_meet``
   * - No meet after a walk
     - ``pool_meet_after_walk``
   * - No wake-up of a waiting header when a post starts to wait
     - ``pool_lend_while_post_waits``
   * - Posts queued behind a waiting post counted in N
     - ``pool_lend_while_post_waits``
   * - Post room check without the last cycle's reservation
     - The three runs of ``pool_posts_reserve_during_walk`` (the RTL's assertion ``post_reserves_free_entries`` fires first)
   * - Posts never searched without a reservation
     - 11 sub-cases (assertion ``post_reserves_free_entries``)
   * - No wake-up of a waiting post on a free
     - ``pool_post_restarted_by_free``, ``pool_post_wake_during_search`` and ``pool_meet_after_walk``
   * - No wake-up of a waiting header on a returned reservation
     - ``pool_return_wakes_header``
   * - No wake-up of a waiting post on a UMQ append
     - Not caught
   * - No wake-up of a waiting post on a returned reservation
     - ``pool_return_wakes_post``
   * - Meet compare without the bin equality
     - Not caught

The UMQ append and the bin equality change nothing at the ports. A header on a waiting post's bin can be dispatched only once the bin is unlocked, after the post's wait bit is set, so a header that matches the post meets it and one that does not is no reason to search the post again. The masked key compare includes the communicator, which fixes the bin.

A returned reservation does show at the ports. Every return outside a meet comes with a free, but a meet returns the searching operation's reservation with no free, and the operation queued behind the searcher can have been refused room while that reservation was held. ``pool_return_wakes_header`` sets this up for a header. Post Q waits at the command head on a bin whose PRQ is still unused, so it needs two entries while one is free. Header H matches Q, is lent that entry, finds its PRQ empty and meets Q. Header X, sent 0, 1 or 2 cycles after H, is dispatched while H holds the entry and is searched without a reservation, and header Y waits behind X. In a fourth run X walks 13 stored posts. The host posts nothing more, so only the return can restart X, which must then be stored. H's PRQ must be empty, because a post on a used PRQ needs one entry and waits only when none is free, and nothing can then give H an entry without waking the post. The rows above were run before this sub-case was added. With ``|| returned`` taken out of ``header_event`` in ``tmu_dispatch.sv``, in a copy of the RTL, ``test=pool`` passes every earlier sub-case and fails in the new one:

.. code-block:: text

   BENCH FAIL: cycle 677701: register 014 reads 00010001, expected 00000001 under mask ffffffff
   BENCH FAIL: cycle 677707: register 030 reads 000007ed, expected 000007ee under mask ffffffff
   BENCH FAIL: cycle 677712: register 028 reads 00000003, expected 00000004 under mask ffffffff

Each of its four runs, written as a case of its own, also fails alone on that copy, and the other ten runs of the testbench pass there. On the project's RTL every run passes.

``pool_return_wakes_post`` sets up the same wake-up for a post. Header X waits at the header head on a bin whose UMQ is still unused, so it needs two entries while one is free. Post P matches X, reserves that entry against its used PRQ, finds its UMQ empty and meets X. Post R, on another bin with a used PRQ, is sent 0, 1 or 2 cycles behind P and is dispatched while P holds the entry, so it is searched without a reservation. In a fourth run R walks 13 stored headers. Post S, queued behind R, hits a stored header. No header follows X, so only the return can restart R, which must then be stored, and S must complete. While no post is queued a header is lent every free entry, so X waits only when fewer are free than it needs, and P must still find its own need free. That leaves exactly one set of counts: one free entry, two needed by X (an unused UMQ) and one each by P and R (used PRQs). A header that is searched while a post is queued keeps the reserve and could wait with two entries free, but whether X finds P queued then depends on the cycle in which P arrives, so the case does not use it. Because P's search list is X's unused UMQ, P takes no hop, and R, dispatched at least a cycle after P, ends its search no earlier than the return. R is therefore never seen with ``post_wait`` high. On the project's RTL the return falls in the last cycle of R's search, inside it, in its dispatch cycle and inside the walk. An R sent 3 cycles behind P finds the entry free and reserves it, so that gap is not used.

With ``|| returned`` taken out of ``post_event`` in ``tmu_dispatch.sv``, in a copy of the RTL, ``test=pool`` gives no error in the earlier sub-cases and fails in the new one, where R waits with the entry free and S waits behind it:

.. code-block:: text

   BENCH FAIL: cycle 694274: register 014 reads 00020001, expected 00000001 under mask ffffffff
   BENCH FAIL: cycle 694286: register 028 reads 00000004, expected 00000005 under mask ffffffff
   BENCH FAIL: cycle 694392: register 014 reads 00030001, expected 00010001 under mask ffffffff

Each of its four runs, written as a case of its own, also fails alone on that copy, and the other ten runs of the testbench pass there. On the project's RTL every run passes. The other rule variants, the mutant draws and release 1.1's RTL were not run again with this sub-case.

On release 1.1's RTL
--------------------

The same testbench fails ``test=pool`` on release 1.1's RTL at the first changed expectation (``register 014 reads 000100c0, expected 00010000``). Each pool sub-case was also written as a case of its own, into a folder outside the checkout, and run alone. 19 of the 23 fail there, every new one among them, and the four that pass are ``pool_search_without_reserve``, ``pool_single_bank``, ``pool_churn_then_empty`` and ``pool_wake_during_search`` at 193 free entries. ``pool_lend_without_posts`` gives ``0 of 1 completions within 200000 cycles``, the stall of design review L1, and ``pool_stall_at_reserve`` gives ``0 of 128 completions within 200000 cycles``, the stall of A1. The cases that need an empty pool stop with ``inputs not taken within 200000 cycles``, because release 1.1 never lends the reserve and its fills stop at 192 free entries. No assertion fired there.

Draws on the RTL of commit 25840a7
----------------------------------

Commit 25840a7 moved the meet's completion from the engines into dispatch, which adds a fifth writer to the retire unit's round robin. The three draws ran again on that commit's RTL and testbench, 4 cores each (222, 285 and 241 s):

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
     - 8, 24, 29, 102
   * - Seed 3
     - 30/30
     - 18/20
     - 90, 109

Line coverage is 98.76% and branch coverage 98.57%. Every survivor is at the same place and with the same change as above, and the reasons above stand for each. Survivor 29 is now bit 0 of the retire unit's five-bit priority mask. Mutant 109 of the default draw is another mutant in this draw (the reset value of engine 0's row write valid bit), and it was caught, so the allocator's round robin was not drawn here. The cycles-per-match figures quoted above for 94, 24, 8, 29 and 102 were measured on the earlier tree and were not measured again on this one. Survivor 90 stays open.

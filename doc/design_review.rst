Design review
=============

Before design work the plan was reviewed by working concrete cases through it and recomputing its budgets. Each fault below was shown with such a case, and the plan was fixed. R1 to R11 come from that review. C1 and C2 were found on a second reading of the pool rules, and R12 from the first global route. The last column records whether the covering test or run has been run and passed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 20 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A post misses an empty PRQ, posts its entry and tail-row writes and frees its engine, and a header that matches it then reads the bin row before the tail write lands and is appended to the UMQ, so neither finds the other. The same race at a bank lets two headers match one post.
     - Serious
     - The bin stays locked until every bank and bin table that the operation wrote has acknowledged. Only unlocked bins are prefetched, and the engine is still freed when it posts its writes.
     - Testbench run ``test=races``, and the pipeline model in ``doc/models.rst``
     - Passes at 2bd3e0b (``test=races``). The pipeline model passes, and its variant without the rule fails
   * - R2
     - Unexpected headers of one communicator fill the pool. The next header misses and waits in its engine for an entry with its bin locked, so the post that would match an older header and free an entry never gets the bin.
     - Serious
     - Entries are reserved at dispatch before the bin is locked, and an operation that cannot reserve waits at its queue head with no bin and no engine. Headers may not use the last 192 entries, so posts never wait.
     - Run ``test=pool``, and the message model in ``doc/models.rst``
     - Passes at 2bd3e0b (``test=pool``). The message model passes
   * - R3
     - The first macro row also held the header ingress and the bin tables in a 25 um gap, which made it 340.5 um wide. The 50% rule gives a die about 330 um wide with the planned cell area, and less with three engines, so the row did not fit.
     - Serious
     - Only the 16 bank macros are in the row, abutted on their pinless sides (315.5 um). The header ingress and bin tables are in the south band, and the header pins cross the row on M5 and M7. The outline uses the halos that the floorplan script draws.
     - The floorplan check ``scripts/check_floorplan.tcl`` in CI
     - Passes on the placed database of run ``place-2``
   * - R4
     - With one bin table for each list, a match takes 3 or 4 accesses on the PRQ table's single port, which caps the block at 3 to 4 cycles per match whatever the number of engines.
     - Serious
     - The two tables are split by bin parity and only valid rows are read. A match then costs each table at most 2.5 accesses on average.
     - ``make throughput`` (3 and 6 engines), and ``cycles_per_match`` of ``test=workload``
     - 3.433 cycles per match at 4 engines (2bd3e0b), 4.422 at 3 and 2.656 at 6 (b0af209)
   * - R5
     - With the ready flip-flops cleared from a leaf of the reset tree, each port stays open for the depth of the tree after ``rst_n`` falls. Neighbours complete transfers that the reset then discards, and a register write can be acknowledged and lost.
     - Serious
     - Every ready and ``reg_ack`` is cleared by raw ``rst_n`` and held low until the leaves have left reset. The one transfer on the first edge with ``rst_n`` low is stated in the interface.
     - Runs ``test=reset`` (seeds 1 and 2)
     - Both seeds pass at 2bd3e0b
   * - R6
     - Holding ``scan_en`` at 0 in ``func`` and at 1 in ``scan_shift`` leaves the scan-enable network to every flip-flop and clock gate untimed in both modes.
     - Serious
     - Case analysis holds ``scan_en`` at 0 in ``func`` only. In ``scan_shift`` it is free and timed with its port budget.
     - The mode constraints, ``signoff run --early`` in CI, and the full signoff run
     - ``signoff run --early`` passes on the placed database. The full run is not done yet
   * - R7
     - Taken from the workload, the longest hop includes waits at busy bank arbiters and reaches 8 cycles, or 10 with the extra leg registers or six engines, although the limit excludes contention.
     - Minor
     - ``hop_cycles`` and the per-bank hop figures come from a directed run with one engine active that reaches every bank. Contended hops are reported under their own name.
     - Run ``test=hop``
     - 5 cycles at every bank at 2bd3e0b
   * - R8
     - A synchronous reset reaches a gated flip-flop only while its gate is open, so a valid bit in a gated group, such as ``cpl_valid``, can stay high after a reset from a random start.
     - Minor
     - Valid and state bits are never gated.
     - Runs ``test=reset``, and the four-state reset simulation
     - Reset runs and the four-state simulation pass at 2bd3e0b
   * - R9
     - The plan gave the farthest bank's leg as 165 um. Counted from bank 0's channel along the channel and the band to the farthest engine it is about 250 um, or about 560 ps of the cycle with arbitration and select.
     - Minor
     - The plan uses 250 um, and keeps three spare hop cycles for one more register on each long leg.
     - The per-bank slack table from the signed-off database
     - Run on the signed-off ECO database of ``route-11``: every bank's request and return legs meet at SS, worst +12.8 ps on bank 0's request (``route-10``: +14.0 ps; ``route-9``: +15.4 ps; ``route-8``: +12.3 ps on bank 1's request; ``route-7``: +14.0 ps at bank 0; ``route-4``: -72.6 ps). Closed by ``route-11``
   * - R10
     - The macros' early clock offset is built from tree buffers. It is about 50 ps at SS and about 28 ps at FF, while the macros' typical-only hold of 50 ps does not shrink, which leaves little hold margin at the macro inputs at FF.
     - Minor
     - The specification states the offset at both corners, and macro input hold is checked at FF.
     - Hold at FF in the full signoff run
     - The full sign-off run of ``route-11``, which printed SIGNOFF PASS, passes hold at FF with +4.1 ps, worst at an engine register's scan input, as in ``route-10`` (``route-9``: +3.8 ps at a bank link register's scan input; ``route-8``: +2.6 ps at a bank key register's scan input; ``route-7``: +1.2 ps at a completion-window regfile's write data, its bank macro inputs +6.0 ps or more; ``route-4`` missed by 19.7 ps at FF on 94 bank macro inputs)
   * - R11
     - The plan said that every input is registered at the boundary, and then steered the completion output register from ``cpl_ready`` within the cycle.
     - Minor
     - ``cpl_ready`` is named as the one exception, with 576 ps left inside the block, and the completion-queue writer drives it from a flip-flop.
     - The port budgets in the signoff timing check
     - The full run of ``route-7`` timed every port budget: every output meets setup at SS (worst ``cmd_ready``, +243.9 ps), and the ``cpl_ready`` paths into the completion skid's clock gate enables meet with +94.4 ps at SS
   * - R12
     - The plan stood the two regfiles at the south edge of the middle, where they block M1 to M4 over 33.6 of the band's 42 um. About 1,800 nets cross x = 195 um east to west, counted from the placed netlist, nearly all of them bank buses. Past the regfiles they had 8 um of band or M6, and the global route of run ``route-1`` overflowed by 23,603 at placement and did not converge after the clock tree.
     - Serious
     - The regfiles stand at the south edge under the east end of the row, where only bank 7's buses pass. Global routing reserves less of the horizontal layers (0.10 on M4 and M6, 0.15 elsewhere), because the vertical layers stay below a quarter used.
     - Global route of the rebuilt floorplan with no overflow, then a clean detailed route
     - Global route of ``route-2`` (commit ce052d5) and every later run has no overflow. Detailed route clean in ``route-10`` (commit f7819f5): 0 violations after 19 passes in 65 minutes on 14 threads, with the clock tree's doubled-spacing rule taken off; sign-off's routing, drc and lvs checks pass on it, and on the ECO database of ``route-11``, whose router cleared the 2 nets that its slew repair changed in 6 passes. Earlier runs stopped with markers: 7 after 13 passes in ``route-9``, 45 in ``route-8`` and ``route-6``, 138 in ``route-7``, all between x = 160 and 310 um. Closed by ``route-10``
   * - C1
     - Every unreserved free entry is within the post reserve, and a header arrives that matches a stored post. Under the first rule it waited at its queue head for entries that only a miss needs, for ever if no post arrived and nothing was freed.
     - Serious
     - A header that cannot reserve is searched anyway. A hit completes, and a miss writes nothing and is searched again after the next PRQ append or free.
     - Run ``test=pool``, and the message model in ``doc/models.rst``
     - Passes at 2bd3e0b (``test=pool``). The message model passes, and its variant without the rule hangs
   * - C2
     - While every post reserved two entries, the 192-entry reserve was one short. With all 64 PRQ end entries present and 127 posts stored, a single entry could be left, and the 128th post could not reserve and deadlocked even when it matched a stored header.
     - Serious
     - A post reserves exactly what its miss needs, one entry when its list already has its end entry and two when it does not.
     - Run ``test=pool``, and the message model in ``doc/models.rst``
     - Passes at 2bd3e0b (``test=pool``). The message model passes, and both variants of the old reserve fail

Review of the plan as built
---------------------------

After R12, C1 and C2 had changed the floorplan and the pool rules, the plan as built (this specification and :doc:`interface`) was reviewed again in the same way. The review had no part in the design and read only the requirements and these two documents. It worked concrete cases through ordinary operation, limits, errors, resets, mode changes and the budgets, and found A1 to A9. Every other case it worked came out as the documents state, among them the reserve arithmetic at its bound, the wake-up of a header searched without a reservation, the skids, reset at the minimum length, the field widths and the floorplan figures. None of the findings changed the RTL or the layout. Each was fixed in the documents, and the reason is given where a design change was proposed and not made.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 20 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A1
     - From reset, 1,855 headers on communicator A leave 192 entries free. Post P0 on communicator B misses and is stored, and 127 posts on A hit stored headers, so the window is full behind P0. 124 headers on communicator C bring the free count back to 192. Header X on C can't reserve, is searched, misses and waits, and header Y, which matches P0, waits behind X. Nothing moves with 192 entries free, and the plan said that this stall comes from the requirements themselves.
     - Serious
     - The documents now state the stall as what it is. Headers may not use the last 192 entries, so they see a pool of 1,856 entries less what posts hold, and the stall is the exhaustion of that share while the window is full behind an unmatched post. A header that is already queued and matches the oldest post, such as Y, waits behind the header at the queue head. The state is the one that :doc:`interface` names, and the RTL behaves as specified. A design that lends the reserve to headers while the window is full, and gives posts the same search-only path, would leave a stall only when the whole pool is exhausted. It changes the reserve rule that the plan is built on and would need the pool model, the testbench and timing closure again, so it is not in release 1.0 and is listed as an open item. Release 1.2 makes that change (:doc:`plan`, Pool reservation): headers are lent the reserve while the window is full or no admitted post waits to try, posts that can't reserve are searched without a reservation, and a search that misses meets the other queue's waiting head. X is then lent the entries it needs, and Y takes P0.
     - Releases 1.0 and 1.1: run ``test=pool``, sub-cases ``pool_stall_at_reserve`` (the case above: no completion, ``header_wait`` set, the watchdog's header-queue and retire bits, both readies low, and a clean block after reset) and ``pool_wake_at_reserve`` (the same start with 101 posts outstanding, where a post that hits a stored header restarts X and all 102 completions come out in posting order). Release 1.2: the same two sub-cases, in which ``pool_stall_at_reserve`` now completes all 128 posts in posting order, and the matching and pipeline models with release 1.1's rule kept as a failing variant
     - Release 1.1's outcome (no completion) passed at 27a0250 and on both netlists in the sign-off runs of ``release-1.0`` and ``release-1.1``. Release 1.2's outcome (128 completions in order) passes at 55e10e7, and release 1.1's RTL fails it
   * - A2
     - Every post and header uses one communicator. The bin lock serializes the operations of one bin, so the four engines can't share the work, and the block takes far more than 5 cycles per match.
     - Serious
     - No design change. A header must see every earlier post of its communicator, in order, so operations on one list can't overlap, and the bin lock enforces that. The throughput target holds for traffic spread over 16 or more communicators in rotation, as the plan derives. The condition now stands beside the target in the README, and the figure for one communicator is given in the plan.
     - ``make throughput_one``, the workload on one communicator and on two that share a bin, at 4 engines
     - 19.279 and 19.270 cycles per match at 27a0250
   * - A3
     - A clock pin at 55 ps at TT reads more at SS, and ``make clock_slew`` fails only at TT. The requirements ask for the tree to meet the limit at the slow corner.
     - Serious
     - No change. That request applies to an SDC that limits the slew on clock paths (``set_max_transition -clock_path``), and the constraints set no such limit. The specification's limit is sign-off's clock-pin slew at TT, 60 ps. ``make clock_slew`` reads every tree pin at SS, TT and FF in both modes and fails at TT. The plan now gives its figures at SS and FF as well.
     - ``make clock_slew`` on the signed-off database
     - 54.2 ps at TT, 62.3 ps at SS and 50.6 ps at FF, each at ``clock_split15703/A`` (``route-11`` and ``release-1.0``); 55.9 ps at TT (``clkbuf_leaf_237_clk_regs/A``), 68.0 ps at SS (``gated_leaf16512/A``) and 53.7 ps at FF (``clock_balance16570/A``) in ``release-1.1``
   * - A4
     - The floorplan placed the retire logic both next to its pins and at the east end, about 100 um from them, and the budget of ``cpl_ready`` left out the wire to the retire logic.
     - Minor
     - The floorplan now says that the regfiles stand at the east end and that the placer puts the retire logic between them and the completion pins, and the ``cpl_ready`` budget counts the wire.
     - The port budgets in the sign-off timing check, and the interface table of the hand-off timing report
     - Passes (``route-11``, ``release-1.0``, ``release-1.1``)
   * - A5
     - The plan estimated 516 ps of slack on bank 0's request path, and the routed block has +12.8 ps. A six-engine block would likely need the optional hop registers, so the 5-cycle hop of the interface would not hold for every engine count.
     - Minor
     - The estimate is replaced by the per-bank table of the signed-off database. The interface gives the 5-cycle hop for the built configuration of four engines. Other engine counts were not taken through timing closure.
     - The per-bank slack table (``make bank_slack``) and run ``test=hop``
     - Passes (``route-11``, 2bd3e0b)
   * - A6
     - The count of bin-table accesses left out the UMQ row that a header reads at dispatch when that list is in use. A match can then cost 6 accesses, not 5.
     - Minor
     - The plan now counts the header's UMQ read. The workload never stores a header, so its UMQ rows stay unused and its bound stays at 2.5 cycles per match at six engines. Traffic that keeps both lists of a bin in use is bounded at 3.0.
     - ``make throughput`` (six engines)
     - 2.656 cycles per match (b0af209)
   * - A7
     - The plan said that one edge of ``rst_n`` low would clear the block. With one edge, ``port_enable`` is still high at the next edge, a header can be accepted and is then discarded, and the sender loses it.
     - Minor
     - The sentence is removed. The minimum reset of :doc:`interface` stands.
     - Run ``test=reset`` at the minimum length
     - Passes at 2bd3e0b
   * - A8
     - The requirements give no budget for the scan ports on the east edge, while the plan times ``scan_en`` with its port budget.
     - Minor
     - The plan states the scan ports' budget of 40% of the period in both modes, as the constraints set it, and its reason.
     - The sign-off timing check, and the scan row of the hand-off timing report
     - Passes (``route-11``, ``release-1.0``, ``release-1.1``)
   * - A9
     - ``POOL_STATUS.free`` did not say whether a reservation counts, so a read during a burst of hits could not be checked.
     - Minor
     - The interface defines ``free`` as the entries not allocated to a list. Reservations are not subtracted.
     - Run ``test=pool``, which reads ``POOL_STATUS`` at quiet points. Reads during a burst are not checked
     - Passes at 27a0250

Review of the release 1.2 change
--------------------------------

The release 1.2 change to the pool rules was reviewed in the same way, from the plan of the change, the specification as built and the requirements, and found L1 to L4. The rules in :doc:`plan` carry all four fixes. Two further cases, found while the RTL was written and confirmed by the matching model, changed the rules again: a waiting header is also searched again when a post starts to wait, and N counts no post while the post at the command head has tried (M1 and M2 below).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 26 20 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - 1,855 stored headers leave 192 entries free. Post P0 misses and is stored (190 free), and the host, blocked in a receive of P0, offers no more posts. Header X needs 2 entries while the window is not full, so the 192 rule holds it, and header Y, which matches P0, waits behind X with 190 entries free.
     - Serious
     - Headers may also use the reserve while no admitted post waits to make its first reservation.
     - Run ``test=pool``, sub-case ``pool_lend_without_posts``, and the models' variant that lends only while the window is full
     - Passes at 55e10e7, and release 1.1's RTL fails it (no completion)
   * - L2
     - After a lend takes every entry, Y hits P0 and frees one. Post Q needs 2 entries, misses its empty UMQ and waits. Header H matches Q, can't reserve, misses the PRQ, where Q was never stored, and waits. Neither needs an entry to complete, and nothing can change.
     - Serious
     - A search that misses its list also compares the other queue's waiting head on the same bin, as the list's last entry.
     - Run ``test=pool``, sub-cases ``pool_waiting_heads_meet`` (both orders, at 0 and 1 free entries, with and without a reservation) and ``pool_meet_after_walk``, and the models' variant without the meet
     - Passes at 55e10e7
   * - L3
     - After a lend, 2 entries are unreserved and ``POOL_STATUS.free`` reads 2. Post Q1 reserves both and walks a long UMQ. Post Q2, checked against ``free``, is dispatched with a reservation, and the 12-bit unreserved count wraps to 4,094. Q1 then misses and waits in allocation with its bin locked, and every later miss does the same.
     - Serious
     - Dispatch decides every room check from its own unreserved count, with the last cycle's reservation, as the header's check is. The allocator is unchanged.
     - The RTL's assertions ``reservation_in_pool`` and ``post_reserves_free_entries`` in every run, and run ``test=pool``, sub-case ``pool_posts_reserve_during_walk`` in three combinations of need
     - Passes at 55e10e7
   * - L4
     - The stated property kept the escape clause "or the command port can accept a post" from release 1.0, where posts never waited, and L1 met the property through it. Its exemption below two free entries covered L2, which is not exhaustion. Read literally, it also failed in an idle state with the window full.
     - Minor
     - The property is the models' drain property, and the only admitted stall is one in which every operation at a queue head needs more entries than are free and matches nothing stored or waiting.
     - ``make model``: both models check the drain property, with release 1.1's rule, the lend only while the window is full and the lend without the meet kept as failing variants
     - ``make model`` passes at 707108d (21 runs as expected, :doc:`models`)
   * - M1
     - Header X is refused by the 192 rule while an admitted post waits to try. That post, Q, is searched without a reservation, misses and waits, so no admitted post waits to try any more and the lend would now let X reserve, but no append, free or return happens.
     - Serious
     - A waiting header is also searched again when a post starts to wait.
     - Run ``test=pool``, sub-case ``pool_lend_while_post_waits``, and the models' variant without that wake-up
     - Passes at 55e10e7
   * - M2
     - Post Q waits at the command head with 1 entry free, post R is queued behind it, and header X needs 1 entry. Counting R in N keeps 2 entries, so X is refused, and header H behind X matches Q. X needs no more than is free, so the state is not exhaustion.
     - Serious
     - N counts no post from the command head's first dispatch without a reservation until it leaves the queue, because the posts behind it can't try before it does.
     - Run ``test=pool``, sub-case ``pool_lend_while_post_waits``, and the matching model's variant that counts the posts behind a waiting head
     - Passes at 55e10e7

Models
======

The matching protocol and the dispatch, engine and bank pipeline are model-checked before their RTL is written. Two Murphi models cover them, and Rumur checks every reachable state of each.

- The matching model (``model/murphi/matching.m``) holds one communicator at the message level. The parser, the host and the block exchange headers, posts and completions as rules, and each operation on the bin is one atomic step, as the bin lock makes it.
- The pipeline model (``model/murphi/pipeline.m``) holds two bins cycle by cycle: dispatch with the bin lock and the row prefetch, two engines, two banks, both bin tables, the allocator and the completion window, with posted writes and their acknowledges.

Both models check ownership (every pool entry is free, on exactly one list, or on its way between the two), data (a completion pairs a post with a header that matches it, and each post and each header is used once), order (the oldest matching entry is taken, and completions leave in posting order) and deadlock. The deadlock check is the drain property of the specification: from every reachable state, a host that may stop posting and a parser that sends only headers that match stored or waiting posts reach a drained state (both queues empty, no post outstanding), or the stall that the specification admits, in which every operation at a queue head needs more entries than are free and matches nothing stored or waiting. Each model has failing variants, selected by a constant, that show why a rule of the design is needed.

Running the models
------------------

You run every model and every variant with ``make model``, which reads ``model/murphi/model.mk``. It is not part of CI. It needs Rumur (``apt-get install -y rumur``) and gcc. Every verifier is compiled with ``gcc -O2 -mcx16`` and runs with at most 4 threads under a limit of 300 s, and its log stays in ``build/model/`` (set ``MODEL_BUILD`` to move it). Each run prints its progress, its state count and whether its outcome was the expected one. ``make model`` fails when a correct model finds an error, when a failing variant passes or fails for another reason than the expected one, and when a tool is missing, a constant can't be set, a log has no result or a run times out.

A whole ``make model`` takes about 22 minutes, of which about 8 are spent compiling.

.. list-table:: Runs of ``make model``
   :header-rows: 1

   * - Run
     - Settings
     - Expected outcome
     - States
     - Time
   * - ``matching``
     - pool 6, window 2, reserve 3
     - no error
     - 162,646
     - 5 s
   * - ``matching_window_3``
     - pool 6, window 3, reserve 4
     - no error
     - 1,510,360
     - 59 s
   * - ``matching_lend_always``
     - ``LEND_ALWAYS``, informational
     - no error
     - 162,358
     - 5 s
   * - ``matching_release_1_1``
     - ``RELEASE_1_1``
     - drain property violated
     - 16,374
     - 1 s
   * - ``matching_lend_when_full_only``
     - ``LEND_WHEN_FULL_ONLY``
     - drain property violated
     - 166,114
     - 12 s
   * - ``matching_lend_without_meet``
     - ``LEND_WITHOUT_MEET``
     - waiting heads match each other
     - 24,576
     - 1 s
   * - ``matching_wake_without_post_wait``
     - ``WAKE_WITHOUT_POST_WAIT``
     - waiting header could reserve
     - 10,899
     - 1 s
   * - ``matching_count_posts_behind_wait``
     - ``COUNT_POSTS_BEHIND_WAIT``
     - drain property violated
     - 162,754
     - 10 s
   * - ``matching_wait_without_search``
     - ``WAIT_WITHOUT_SEARCH``
     - drain property violated
     - 94,226
     - 8 s
   * - ``matching_reserve_two_per_post``
     - ``RESERVE_TWO_PER_POST``
     - post cannot reserve without a lend
     - 1,498
     - 0 s
   * - ``matching_reserve_one_short``
     - ``RESERVE_ONE_SHORT``
     - post cannot reserve without a lend
     - 3,567
     - 0 s
   * - ``pipeline``
     - 3 headers, 2 posts
     - no error
     - 3,935,502
     - 188 s
   * - ``pipeline_three_posts``
     - 2 headers, 3 posts
     - no error
     - 1,933,430
     - 82 s
   * - ``pipeline_lend_always``
     - ``LEND_ALWAYS``, informational
     - no error
     - 3,819,646
     - 176 s
   * - ``pipeline_release_1_1``
     - ``RELEASE_1_1``
     - idle with waiting heads, not exhaustion
     - 98,421
     - 6 s
   * - ``pipeline_lend_when_full_only``
     - ``LEND_WHEN_FULL_ONLY``
     - idle with waiting heads, not exhaustion
     - 136,005
     - 7 s
   * - ``pipeline_lend_without_meet``
     - ``LEND_WITHOUT_MEET``
     - waiting heads match each other
     - 2,459,990
     - 104 s
   * - ``pipeline_wake_without_post_wait``
     - ``WAKE_WITHOUT_POST_WAIT``
     - waiting header could reserve
     - 3,485,935
     - 139 s
   * - ``pipeline_unlock_before_ack``
     - ``UNLOCK_BEFORE_ACK``
     - held entries differ from the lists
     - 132,524
     - 6 s
   * - ``pipeline_unlock_before_ack_pair``
     - ``UNLOCK_BEFORE_ACK``, 1 header, 1 post
     - header missed a matching post
     - 1,200
     - 0 s
   * - ``pipeline_wake_only_after_miss``
     - ``WAKE_ONLY_AFTER_MISS``
     - idle with waiting heads, not exhaustion
     - 1,288,475
     - 57 s

The failing variants run with one thread, so that the search is breadth first and a safety trace is the shortest one. The runs marked informational check a rule that the design does not use, and their expected outcome is the one that they gave.

Drain property
--------------

Rumur checks a liveness property as "from every reachable state, some path reaches a state where it holds". The environment of such a path must be restricted, or a host that keeps posting receives that match stored headers would free entries and hide every stall. Both models therefore have a rule ``host stops posting``, which can fire in any state. After it the host offers no post, and the parser offers only headers that match a stored post or the post that waits at the head of the command queue. The property holds in a state reached after that rule when the block is drained or in the admitted stall. Because the rule can fire in every state, this checks every reachable state under the restricted environment.

In the matching model a variant that breaks the drain property is reported by the liveness property itself. In the pipeline model the liveness pass of such a variant did not end within 300 s, because Rumur proves the states that can reach the goal a few at a time when many cannot. Those variants are caught by an invariant instead, described with the pipeline model, which names a state that the liveness property would reject.

A cover that is not hit stops Rumur before its liveness pass, and a failing variant may never reach the states that a cover names. The variants therefore switch off the covers (``COVERS`` in each model), and only the correct runs check them.

Matching model
--------------

The model holds the smallest case in which requests collide and the lend, a waiting post and a meet are reached.

.. list-table:: Matching model sizes
   :header-rows: 1

   * - Item
     - Model
     - Block
   * - Communicators and bins
     - 1
     - 64 bins
   * - Sources, tags
     - 1, 2
     - 16 bits, 32 bits
   * - Post flags
     - ``any_tag``
     - ``any_source``, ``any_tag``
   * - Pool entries
     - 6
     - 2,048
   * - Window
     - 2 (also 3)
     - 128
   * - Header reserve
     - window + 1 PRQ end entry
     - 128 + 64
   * - Header queue, command queue
     - 2, 2
     - 4, 4

With a pool of 6 and a reserve of 3, headers store one header and its end entry plus one more within the reserve, and the lend takes the pool down to 0 free entries. A post on the unused PRQ needs 2 entries, so after one hit frees an entry the pool has 1 free and such a post waits. A header that needs 1 entry then waits whenever a post is still to try, and a header and a post that match each other can both wait and meet. The window of 2 and queues of 2 give N = 2 and a full window. With a second source the model passed 29 million states in 300 s without ending, so it holds one source and no ``any_source`` flag. Source and tag take the same masked compare, and the testbench covers ``any_source``.

The rules are the three port messages, the two dispatch steps and the host's stop:

- A header message enters the header queue while it has room.
- A post message enters the command queue while it has room and fewer posts than the window are outstanding. It gets the next sequence number.
- The header at the queue head reserves by the rules of the specification, with F equal to the free count because operations are atomic here, and searches the PRQ. A hit unlinks the post, frees its entry and writes the completion into the post's window slot. A miss compares the post at the command head if that post waits, and on a match writes one completion and takes both off their queues. Otherwise the header is appended to the UMQ if it reserved, or it stays at the head and ``header_wait`` is set.
- The post at the command head reserves against the free count and searches the UMQ, and then takes the same steps with the roles of the two lists exchanged. A post that misses without a reservation sets ``post_wait`` and stays at the head.
- A PRQ append, a free and a post that starts to wait wake a waiting header, and a UMQ append and a free wake a waiting post. No reservation is held between steps here, so none is returned.
- N counts the posts in the command queue, and it is 0 from the first search of the command head until that post leaves.
- A completion message leaves when the window slot at the retire head is written. The host checks it against what it sent, and a completion that its state does not expect is an error: one out of posting order, one for a post that is not outstanding, one that carries another header's key or a header that does not match the post, and one that differs from the reference described below.

The lists are held as in the block, as linked entries that end in an empty end entry, so the first append to a list takes two entries and each later one takes one. After every rule the model renumbers the entries in list order. Entries are interchangeable at this level, so this folds layouts that differ only in entry numbers, and the walk asserts that no entry is lost or on two lists. Tags are symmetric, and Rumur reduces the states by that symmetry.

The model checks:

- Ownership: every entry is free or on exactly one list, and the free count agrees.
- Order: each list holds its entries in arrival order, and no stored header matches a stored post.
- Data and interleaving: a reference matcher processes every header and post at the moment the port accepts it, with unbounded lists, and the block's completion for each post must name the same header. The block dispatches the two queue heads in any order, holds both kinds back on the pool and pairs waiting heads, so this compares every interleaving that the block can produce against the acceptance order.
- Pool: a post fails its room check only while headers hold more than their share of POOL - reserve entries, which only a lend gives them, and a post that was admitted before a lend can always reserve.
- Waits: a waiting header can neither match a stored post nor reserve, unless a post is still to try (its try will wake the header). A waiting post can neither match a stored header nor reserve. Two waiting heads never match each other.
- Meet order: a waiting header is younger than every header on the UMQ, and a waiting post is younger than every post on the PRQ. The meet then takes the oldest match for both, because the other head is older than everything queued behind it.
- Deadlock: the drain property, with covers that show the lend, a waiting post, a meet from either side and the admitted stall (with one waiting head, and with both) are reached.

Headers are named by their rank among the headers still alive, which keeps the names compact. The number of live headers is bounded by the queues, the UMQ and the window, and the model asserts that the bound holds.

Pipeline model
--------------

The model runs one rule per clock cycle. In each cycle the ports may offer one header and one post, and the rest of the cycle is fixed by the design. Arbiters, dispatch and the ports act on the registers as they stood at the start of the cycle.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Model
     - Block
   * - Bins, one communicator each
     - 2
     - 64
   * - Engines
     - 2
     - 4 (3 to 6)
   * - Banks, rows per bank
     - 2, 3
     - 8, 256
   * - Bin tables
     - A and B, split by bin parity
     - the same
   * - Window
     - 2
     - 128
   * - Header reserve
     - window + 2 PRQ end entries
     - 128 + 64
   * - Tags, wildcard
     - 2, ``any_tag``
     - 32 bits, ``any_source`` and ``any_tag``
   * - Traffic
     - 3 headers and 2 posts, or 2 and 3
     - unbounded

The pool has 6 entries (3 rows per bank) and the reserve is 4, so headers store one header with its end entry within the reserve and lend the rest. Five operations hold at most 5 entries, so the pool reaches 1 free entry, where a post on an unused PRQ waits, and 0, where a header waits and meets it. With 4 rows per bank the pool has 8 entries, and the four operations other than a post hold at most 6 of them, so no post would ever wait.

The model holds these units:

- Dispatch holds one operation at a time. It takes a queue head, alternating between the queues when both can go, and it needs a free engine and an unlocked bin. A header goes only while ``header_wait`` is low and no header is searched without a reservation, and a post likewise with its own wait bit. Dispatch reserves pool entries against the registered free and reserved counts, with the lend read from the registered window count and N, locks the bin, and reads the bin's valid rows through the bin table ports. When the rows are back it hands the operation to the engine.
- At dispatch the meet flag is set when the other queue's head waits (its registered wait bit), is on the same bin and matches under the post's mask. The flag and the other head's handle go with the job.
- An engine walks its list one entry per hop through its single request register, compares the key under the post's mask, and decides a hit or a miss. After a miss with the meet flag it writes one completion, returns the reservation and takes the other head off its queue in the cycle of the decision, before the bin can unlock. After a miss without a reservation it writes nothing, sets the wait bit in the next cycle unless a wake-up came since dispatch, and releases the bin at the end of that cycle. Otherwise it posts its writes one per cycle and is free once the last one is in its request register.
- Each bin table port serves one access per cycle, round robin among dispatch and the engines. Each bank serves one access per cycle, round robin among the engines, and holds the key and link words and the free map.
- A granted write lands in the macro in that cycle and returns an acknowledge on the return path in the next cycle. A granted read returns its data in the next cycle, so an uncontended hop takes 2 cycles.
- The lock of a bin counts the writes that its operation has posted to banks and bin tables, frees included. It is released once the engine has posted its last write and the count is back to zero.
- The allocator takes the next bank round robin and its lowest free row. The completion write goes to the window through its own round-robin port and needs no acknowledge.
- Wake-up events are a PRQ append (at the decision), a free (when it lands in the bank), a returned reservation (a hit or a meet that held one) and, for headers, a post whose search without a reservation ends. Posts are woken by a UMQ append, a free and a returned reservation.

Every decision of an engine is checked against reference lists that are updated at the decision. A hit must take the oldest matching entry of the reference list, and a miss must find no matching entry there. A meet must find no matching entry and a partner that matches and is still at the head of its queue. Each post completes once, and the retire unit checks posting order and the match. Each entry carries an owner (free, held, being freed), and the model checks that the free map, the free count and the number of held entries agree with the reference lists, that the reservations never exceed the free count (an unsigned wrap of the unreserved count would break this), and that the lists in the macros equal the reference lists whenever a bin is unlocked with no write outstanding. It checks the waits, the meet order and the drain property as the matching model does. A waiting header may have room only while a post is still to try or in flight or a free is on its way to a bank, because each of these wakes it later. One more invariant finds a stuck state without the liveness pass: after the host has stopped, an idle pipeline whose queue heads all wait must be in the admitted stall.

Decisions for the specification
-------------------------------

The models fix these rules, which the specification must state:

1. An operation that cannot reserve is dispatched without a reservation. It locks its bin and takes an engine, and later operations of its kind wait behind it. On a hit it completes normally and leaves its queue. On a miss the engine writes nothing and the operation stays at the head.
2. The wait of such an operation is set when its search ends, unless a wake-up event happened since it was dispatched. A free or a returned reservation during the search must not be lost (see the wake-up counterexample below).
3. A post whose search without a reservation ends wakes a waiting header. Its try lowers N, which can open the lend for the header, and no append, free or return follows it.
4. N is 0 from the dispatch without a reservation of the post at the command head until that post leaves the queue. Posts behind it cannot try before it, and counting them holds back a header that could reserve (see the counterexample below).
5. An operation reserves in the cycle in which it leaves its queue, which requires its bin to be unlocked. Its need is read from the valid bits then: a header needs 2 if its bin's UMQ has no end entry and 1 otherwise, a post needs 2 if its PRQ has no end entry and 1 otherwise. An append uses exactly its reservation, and a hit or a meet returns all of it.
6. Dispatch checks the pool against the registered free and reserved counts, and an allocation lowers both counts in the same cycle. When the model first updated the free count one step later than the reserved count, a post could not reserve. The model adds a reservation to the reserved count at once, which gives the same unreserved count in the next cycle as the specification's separate register for the last cycle's reservation.
7. A row's valid bit is set when its row write lands in the bin table, not when the write is posted.
8. Every write to a bank or a bin table (entry, link word, bin row, free) returns one acknowledge, and the completion write returns none. The bin stays locked until its operation's engine has posted its last write and every acknowledge has returned.
9. A hit posts the unlink first (the previous entry's link word, or the bin row when the entry is the head), then the free, then the completion. An append posts the entry write into the old end entry, then the bin row. A meet posts only the completion.
10. An allocation takes a row that was free before the cycle, so a free that lands in the same cycle can be given out from the next cycle.
11. The meet flag is taken at dispatch from the registered wait bit of the other head, and the other head leaves its queue in the cycle of the decision, before the bin unlocks. The other head cannot be dispatched in between, because it is on the locked bin. A wait bit is visible to dispatch no later than the unlock of its bin, so an operation dispatched on that bin after a miss always sees the wait.
12. The only stall is pool exhaustion. The matching model reaches it with one waiting head and with both, and the pipeline model reaches it idle.
13. The completions do not depend on how the header and post streams interleave, and this holds with the waits and the meet included, because a waiting operation is served as if it had arrived after the operations that overtook it, and a meet as if the waiting head had been stored last.

Counterexamples
---------------

Each counterexample below is the trace of a failing variant, given in the model's scale, followed by a testbench case at full size that the testbench drives at the ports. Headers and posts are written as (communicator, source, tag), and a post is exact unless a wildcard is named. Communicator *k* below 64 falls into bin *k*. Every case starts from reset. A liveness trace from Rumur leads to some state from which the block cannot drain, not to the nearest one, and the traces below give the steps that matter.

Header refused by the reserve with no post to come
..................................................

Variants ``RELEASE_1_1`` (headers never go below the reserve, and posts never wait) and ``LEND_WHEN_FULL_ONLY`` (headers lend only while the window is full) break the drain property in the same way, which is A1 in :doc:`design_review` with the window not full (L1). Pipeline model trace (pool 6, reserve 4), the same for both variants:

1. Header H0 (bin 0) is stored within the reserve and leaves 4 entries free.
2. Header H1 (bin 1) needs 2 entries for the new UMQ. 4 - 2 is below the reserve, the window is empty, and neither variant lends, so H1 is searched without a reservation, misses and waits.
3. The host has stopped posting. The pipeline is idle with 4 free entries and H1 waiting, which is not exhaustion, and no event can come.

The matching model reports the drain property violated for both variants, with two stored headers and 3 free entries in release 1.1's trace.

Testbench case:

1. Send 1,855 headers (0, 1, 1). Each misses. Check ``POOL_STATUS.free`` = 192 and ``UNEXPECTED_COUNT`` = 1,855.
2. Send post P0 (0, 1, 0). It misses and starts the PRQ. Check ``POOL_STATUS.free`` = 190, and send no further post.
3. Send header X (1, 2, 2), which needs 2 entries. It must be stored by the lend: check ``UNEXPECTED_COUNT`` = 1,856, ``POOL_STATUS.free`` = 188 and ``header_wait`` low.
4. Send header Y (0, 1, 0). Check one completion with sequence number 0 and Y's handle, and ``POOL_STATUS.free`` = 189.

Waiting heads that match each other
...................................

Variant ``LEND_WITHOUT_MEET``: a search that misses does not compare the waiting head of the other queue (L2). Matching model trace (pool 6, reserve 3):

1. Five headers (tag 1) are stored, the last three by the lend while no post is admitted, which leaves no entry free. A header (tag 0) waits in the header queue.
2. Post P (tag 0) needs 2 entries for the new PRQ, finds none, is searched, misses the five headers and waits.
3. The header (tag 0) needs 1 entry, finds none, is searched, misses the empty PRQ and waits. Both heads wait and match each other.

The pipeline model shows the same on bin 1, with a post and a header (both tag 1) that wait after the pool has gone to 0 free entries.

Testbench case:

1. Send 2,047 headers (0, 1, 1). The last 192 are stored by the lend. Check ``POOL_STATUS.free`` = 0 and ``UNEXPECTED_COUNT`` = 2,047.
2. Send post Q (1, 0, 0). It needs 2 entries, misses the empty UMQ of bin 1 and waits. Check ``post_wait`` high.
3. Send header H (1, 0, 0). It misses the empty PRQ and must meet Q. Check one completion with Q's sequence number and H's handle, ``post_wait`` and ``header_wait`` low, ``POOL_STATUS.free`` still 0 and ``UNEXPECTED_COUNT`` still 2,047.
4. Repeat with H sent first (check ``header_wait`` high before Q is sent), and repeat both orders with 2,046 headers in step 1, so that 1 entry is free.

Header not woken by a waiting post
..................................

Variant ``WAKE_WITHOUT_POST_WAIT``: a post whose search without a reservation ends does not wake a waiting header. Matching model trace (pool 6, reserve 3):

1. Four headers (tag 1) are stored, the last two by the lend, which leaves 1 entry free.
2. Post P (tag 0) is admitted, so N = 1 and the window is not full. The header at the queue head (tag 1) needs 1 entry, is refused, misses the empty PRQ and waits.
3. P needs 2 entries, finds 1, misses the four headers and waits. N is now 0, and the lend would let the header reserve, but it is not woken.

The pipeline model finds the same with the window full: two headers on bin 0 and a post on bin 1 leave 1 entry free, and the header and post that arrive next on bin 0 both wait.

Testbench case:

1. Send 2,046 headers (0, 1, 1). Check ``POOL_STATUS.free`` = 1.
2. Send post Q (1, 0, 0) and header X (0, 2, 2) in the same cycle. Q needs 2 entries and waits. X needs 1.
3. Within 200 cycles, check that X is stored (``UNEXPECTED_COUNT`` = 2,047, ``POOL_STATUS.free`` = 0, ``header_wait`` low) and that ``post_wait`` is high. Send header (1, 0, 0) and check that it completes Q.
4. Repeat with X sent from 4 cycles before to 4 cycles after Q.

Posts counted behind a waiting post
...................................

Variant ``COUNT_POSTS_BEHIND_WAIT``: N counts the posts queued behind a waiting command head. Matching model trace (pool 6, reserve 3):

1. Four headers (tag 1) are stored, which leaves 1 entry free. Posts P0 and P1 (tag 0) are admitted, which fills the window, and the host stops.
2. P0 needs 2 entries, finds 1, misses and waits. P1 is queued behind it, so N = 1.
3. The header at the queue head (tag 1) needs 1 entry. The lend (window full) requires 1 - 1 >= 2, so it waits, and a header that matches P0 waits behind it. One entry is free, so this is not exhaustion.

Testbench case:

1. Send 2,046 headers (0, 1, 1). Check ``POOL_STATUS.free`` = 1.
2. Send post Q (1, 0, 0). It waits (``post_wait`` high). Send post R (0, 1, 1), which queues behind Q.
3. Send header X (0, 2, 2). It must be stored by the lend: check ``UNEXPECTED_COUNT`` = 2,047 and ``POOL_STATUS.free`` = 0.
4. Send header Y (1, 0, 0). Check a completion with Q's sequence number and Y's handle, then one for R with the handle of the first (0, 1, 1) header, and ``POOL_STATUS.free`` = 1.

Operation waits at its queue head without a search
..................................................

Variant ``WAIT_WITHOUT_SEARCH``: an operation that cannot reserve waits at its queue head and is not searched. Matching model trace (pool 6, reserve 3): five headers (tags 1, 1, 0, 1, 1) are stored, the last three by the lend, and no entry is free. Post P (tag 1) is admitted and the host stops. P matches the oldest stored header, but it needs 2 entries, so it is never searched. The header queue holds headers that cannot reserve either, and nothing can change.

Testbench case:

1. Send 2,047 headers (0, 1, 1). Check ``POOL_STATUS.free`` = 0.
2. Send post P (0, 1, 1). It cannot reserve, but it must be searched. Check a completion with sequence number 0 and the handle of the first header, ``POOL_STATUS.free`` = 1 and ``post_wait`` low.
3. From reset, send post P (1, 0, 0), then 2,045 headers (0, 1, 1), which leave no entry free, then header H (1, 0, 0). Check that H completes P and ``POOL_STATUS.free`` = 1.

Two entries reserved for every post
...................................

Variant ``RESERVE_TWO_PER_POST``: every post reserves two entries, with the reserve still at window plus end entries. Matching model trace (pool 6, window 2, reserve 3):

1. Headers H0 and H1 (tag 1) are stored within the reserve, which leaves 3 entries free.
2. Post P0 (tag 0) misses and starts the PRQ with two entries, which leaves 1 free.
3. Post P1 (tag 1) needs one entry but reserves two, and only one is free, while the headers hold no more than their share. A post fails its room check without a lend.

Reserve one entry short
.......................

Variant ``RESERVE_ONE_SHORT``: headers may go down to window plus end entries less one without a lend. Matching model trace (pool 6, window 2, reserve 2): posts P0 (tag 0) and P1 (tag 1) are admitted, three headers (tag 1) are stored within the shortened reserve, which leaves 2 entries free, and P0 misses and takes both for the new PRQ. P1 finds no entry without a lend.

Testbench case for ``RESERVE_TWO_PER_POST``:

1. Send 1,855 headers (0, 1, 1). Check ``POOL_STATUS.free`` = 192 and ``UNEXPECTED_COUNT`` = 1,855.
2. For *k* = 0 to 63, send post (*k*, 1, 0). Each starts the PRQ of bin *k* with two entries. Check ``POOL_STATUS.free`` = 64.
3. Send 64 posts (1, 1, 0). Check that ``post_wait`` never goes high, that the command-queue watchdog monitor does not fire (``WATCHDOG_LIMIT`` = 64), that 128 posts are outstanding, and that ``POOL_STATUS.free`` reads 0, which shows that the last post found its entry.

No case at the ports separates ``RESERVE_ONE_SHORT``. A header is held to the reserve only while a post is admitted and not yet searched, and the ports cannot hold that state for a known time.

Lock released before the acknowledges, a post and a header
..........................................................

Variant ``UNLOCK_BEFORE_ACK``: the bin is unlocked as soon as the engine has posted its last write. Model trace, cycle by cycle (one header, one post, both tag 0 on bin 0):

1. Cycle 1: post P is accepted. Cycle 2: dispatch locks bin 0 and reserves two entries. Cycle 3: the engine gets P.
2. Cycle 4: the UMQ is empty, so P misses, takes entries 0 and 3, and posts the entry write into entry 0.
3. Cycle 5: header H is accepted. The engine posts the PRQ row write and is free, and the bin is unlocked with two writes outstanding.
4. Cycle 6: dispatch takes H. The PRQ valid bit that it reads is still clear, because P's row write lands only in this cycle, so H sees an empty PRQ.
5. Cycles 7 and 8: H misses. P and H are both stored and match each other.

Testbench case: post P (0, 0, 0), then header H (0, 0, 0) *G* cycles later, for every *G* from 0 to 24. Run each gap once with no other traffic and once while communicators 1 and 2 carry a steady stream of unexpected headers and posts that take them, so that bin table A (bin 0's PRQ row, bin 1's UMQ row) and the banks are loaded. Every time, H must complete P (one completion with P's sequence number and H's handle), ``UNEXPECTED_COUNT`` must not count H, and ``POOL_STATUS.free`` must be 1 less than before P, for the PRQ's end entry.

Lock released before the acknowledges, two posts
................................................

Same variant, with two posts on one bin:

1. Cycles 1 to 4: post P0 (bin 0, tag 0) is dispatched, misses, takes entries 0 and 3 and posts its entry write.
2. Cycle 5: post P1 (bin 0, tag 0) is accepted, P0's engine posts the row write, and the bin is unlocked.
3. Cycle 6: dispatch takes P1 and reads the PRQ valid bit before P0's row write lands, so P1 also sees an unused PRQ.
4. Cycle 8: P1 takes two new entries and rewrites the PRQ row over P0's. P0 is lost from the list and its two entries are never freed.

Testbench case: post P0 (0, 0, 0) and post P1 (0, 0, 1) *G* cycles apart, for every *G* from 0 to 24, with and without the background traffic of the previous case, then header H0 (0, 0, 0) and header H1 (0, 0, 1). H0 must complete P0 and H1 must complete P1, in that order, and ``POOL_STATUS.free`` must end at 2,047 and ``UNEXPECTED_COUNT`` at 0.

The other form of this race, a header that matches one post twice, was not reached at the model's size. An engine posts its unlink write first, and no other traffic in the model's budget delays it long enough. The design review's directed case of two headers with one source and tag against a one-entry PRQ still covers it.

Waiting header woken only after its miss
........................................

Variant ``WAKE_ONLY_AFTER_MISS``: an operation without a reservation that misses always waits for the next event, and events during its search are lost. Pipeline model trace (pool 6, reserve 4, two bins):

1. Post P0 (bin 0, tag 0) and header H0 (bin 1) are stored, which leaves 2 entries free.
2. Header H1 (bin 0, tag 0) matches P0. It needs 2 entries for bin 0's new UMQ and reserves them by the lend, which leaves none unreserved.
3. Header H2 (bin 1) needs 1 entry, finds none, and is searched without a reservation.
4. H1 takes P0, returns its reservation and frees P0's entry, all before H2's search ends.
5. H2 misses and waits with 3 entries free, and no later event comes.

Testbench case:

1. Send 8 posts (1, 0, 5). They miss and fill bin 1's PRQ with 9 entries.
2. Send post P (0, 1, 1). It misses and starts bin 0's PRQ. Check ``POOL_STATUS.free`` = 2,037.
3. Send 2,034 headers (2, 1, 1). Check ``POOL_STATUS.free`` = 2.
4. Send header H (0, 1, 1) and, 1 cycle later, header X (1, 2, 2). H reserves two entries and takes P. X needs two entries, finds none while H's reservation is held, and is searched through bin 1's 8 posts while H's return and P's free happen.
5. Within 200 cycles, X must be stored: check ``UNEXPECTED_COUNT`` = 2,035, ``header_wait`` low and ``POOL_STATUS.free`` = 1, and that the header-queue watchdog monitor does not fire (``WATCHDOG_LIMIT`` = 64). Repeat with the offset between H and X from 2 cycles before to 4 cycles after.

Admitted stall
..............

Both models reach the admitted stall, the matching model with one waiting head and with both. Testbench case at full size:

1. Send 2,047 headers (0, 1, 1), which leave no entry free.
2. Send header Z (1, 2, 2), which needs 2 entries and matches nothing. It is searched, misses and waits. Check ``header_wait`` high.
3. Send post Q (1, 0, 0), which needs 2 entries and matches neither a stored header nor Z. It waits. Check ``post_wait`` high.
4. Send headers (1, 0, 0), which would match Q, and posts (0, 1, 1), which would match stored headers, until ``hdr_ready`` and ``cmd_ready`` stay low. They wait behind Z and Q.
5. With ``WATCHDOG_LIMIT`` = *L*, check that the header-queue and command-queue monitors fire within *L* + 4 cycles, that no completion leaves, and that ``HEADER_COUNT`` equals the number of headers accepted, so that none was dropped.

Informational run: lend at all times
....................................

With ``LEND_ALWAYS`` a header may always reserve down to 2N, without the condition on the window and N. Both models find no error with it at their sizes (162,358 and 3,819,646 states). The condition is therefore not needed for the drain property at these sizes. What it keeps is the reserve of 192 for posts that are admitted while the window is open, so that such a post stores itself at once instead of waiting for a free.

Findings against the interface
------------------------------

Two points of the release 1.2 rules had to change, and both are now in the specification. The models hold the earlier form of each as a failing variant:

- A header refused while a post was still to try was woken only by a PRQ append, a free or a returned reservation. When that post's search without a reservation ended, N fell to 0 and the lend would have let the header reserve, but none of those events came. A post whose search ends without a hit is now a wake-up event for headers (variant ``WAKE_WITHOUT_POST_WAIT``).
- N counted the posts queued behind a waiting command head. The lend then kept two entries for each of them, although none could try before the head, and a header that needed one entry with one free waited while the header behind it matched the waiting post. N is now 0 from the head's search without a reservation until it leaves (variant ``COUNT_POSTS_BEHIND_WAIT``).

The remaining rules of the interface's pool, matching and ordering sections held in both models at their sizes, with the pipeline's timing as the plan gives it.

What the models leave out
-------------------------

The matching model has one bin, so it leaves out the bin hash, the bin lock, concurrency between bins, and the end entries of other bins. Its operations are atomic and untimed, so it has no reservation in flight and no event during a search. Its queues are 2 deep instead of 4, sequence numbers count modulo the window, it has one source, and the pool is so small that the admitted stall appears with short lists.

The pipeline model bounds the traffic to five operations per run, so it does not reach long lists, and a stall that needs more operations (as the one of ``COUNT_POSTS_BEHIND_WAIT``) is left to the matching model. It has no source field and no ``any_source`` flag. Its drained state allows a stored post to stay when the parser has used its header budget. It shortens the hop to 2 cycles by merging the crossbar registers and the bank input and output registers, so it checks the ordering that the arbiters and the lock allow but not the block's latencies. The ingress skid buffers and registered ready, the input registers (N counts the command queue only), the completion port's backpressure (it is always ready), the bin hash, the allocator's lowest-free-row register and every bypass are left out, because the plan states none that affects ordering. A variant that released the bin in the cycle of the decision, one cycle before the wait bit is set, was run once and found no error at this size, so the order of the wait bit and the unlock in decision 11 rests on the argument given there.

Neither model holds the register port, the watchdog, reset or scan. Hop times, throughput and the 8-cycle hop limit are measured by the testbench, not by the models.

Models
======

The matching protocol and the dispatch, engine and bank pipeline are model-checked before their RTL is written. Two Murphi models cover them, and Rumur checks every reachable state of each.

- The matching model (``model/murphi/matching.m``) holds one communicator at the message level. The parser, the host and the block exchange headers, posts and completions as rules, and each operation on the bin is one atomic step, as the bin lock makes it.
- The pipeline model (``model/murphi/pipeline.m``) holds two bins cycle by cycle: dispatch with the bin lock and the row prefetch, two engines, two banks, both bin tables, the allocator and the completion window, with posted writes and their acknowledges.

Both models check ownership (every pool entry is free, on exactly one list, or on its way between the two), data (a completion pairs a post with a header that matches it, and each post and each header is used once), order (the oldest matching entry is taken, and completions leave in posting order) and deadlock (every state can still reach a drained state, or is the one stall that the interface admits). Each model has failing variants, selected by a constant, that show why a rule of the design is needed.

Running the models
------------------

You run every model and every failing variant with ``make model``, which reads ``model/murphi/model.mk``. It is not part of CI. It needs Rumur (``apt-get install -y rumur``) and gcc. Every verifier is compiled with ``gcc -O2 -mcx16`` and runs with at most 4 threads under a limit of 300 s, and its log stays in ``build/model/``. Each run prints its progress, its state count and whether its outcome was the expected one. ``make model`` fails when a correct model finds an error, when a failing variant passes or fails for another reason than the expected one, and when a tool is missing, a constant can't be set, a log has no result or a run times out.

A whole ``make model`` takes about 8 minutes, of which about 2 are spent compiling.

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
     - 565,915
     - 18 s
   * - ``matching_window_3``
     - pool 6, window 3, reserve 4
     - no error
     - 4,034,072
     - 139 s
   * - ``matching_wait_without_search``
     - ``WAIT_WITHOUT_SEARCH``
     - drain property violated
     - 221,490
     - 7 s
   * - ``matching_reserve_two_per_post``
     - ``RESERVE_TWO_PER_POST``
     - post cannot reserve
     - 12,823
     - 0 s
   * - ``matching_reserve_one_short``
     - ``RESERVE_ONE_SHORT``
     - post cannot reserve
     - 57,323
     - 2 s
   * - ``pipeline``
     - 3 headers, 2 posts
     - no error
     - 1,076,651
     - 69 s
   * - ``pipeline_three_posts``
     - 2 headers, 3 posts
     - no error
     - 756,667
     - 43 s
   * - ``pipeline_unlock_before_ack``
     - ``UNLOCK_BEFORE_ACK``
     - held entries differ from the lists
     - 78,030
     - 4 s
   * - ``pipeline_unlock_before_ack_pair``
     - ``UNLOCK_BEFORE_ACK``, 1 header, 1 post
     - header missed a matching post
     - 697
     - 0 s
   * - ``pipeline_wake_only_after_miss``
     - ``WAKE_ONLY_AFTER_MISS``
     - drain property violated
     - 1,081,299
     - 75 s

The failing variants run with one thread where they fail on a safety check, so that the search is breadth first and the trace is the shortest one. Liveness variants run with four threads.

Matching model
--------------

The model holds the smallest case in which requests collide.

.. list-table:: Matching model sizes
   :header-rows: 1

   * - Item
     - Model
     - Block
   * - Communicators and bins
     - 1
     - 64 bins
   * - Sources, tags
     - 2, 2
     - 16 bits, 32 bits
   * - Post flags
     - ``any_source``, ``any_tag``
     - the same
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

The rules are the three port messages and the two dispatch steps:

- A header message enters the header queue while it has room.
- A post message enters the command queue while it has room and fewer posts than the window are outstanding. It gets the next sequence number.
- The header at the queue head searches the PRQ. A hit unlinks the post, frees its entry and writes the completion into the post's window slot. A miss appends the header to the UMQ if the pool can cover it. Otherwise nothing is written, the header stays at the head and ``header_wait`` is set until the next PRQ append or entry free.
- The post at the queue head searches the UMQ, and a miss appends it to the PRQ. A post must always be able to reserve what its miss could need.
- A completion message leaves when the window slot at the retire head is written. The host checks it against what it sent, and a completion that its state does not expect is an error: one out of posting order, one for a post that is not outstanding, one that carries another header's key or a header that does not match the post, and one that differs from the reference described below.

The lists are held as in the block, as linked entries that end in an empty end entry, so the first append to a list takes two entries and each later one takes one. After every rule the model renumbers the entries in list order. Entries are interchangeable at this level, so this folds layouts that differ only in entry numbers, and the walk asserts that no entry is lost or on two lists. Sources and tags are symmetric, and Rumur reduces the states by that symmetry.

The model checks:

- Ownership: every entry is free or on exactly one list, and the free count agrees.
- Order: each list holds its entries in arrival order, and no stored header matches a stored post.
- Data and interleaving: a reference matcher processes every header and post at the moment the port accepts it, with unbounded lists, and the block's completion for each post must name the same header. The block dispatches the two queue heads in any order and holds headers back on the pool, so this compares every interleaving that the block can produce against the acceptance order.
- Pool: a header never leaves fewer free entries than the reserve, a post can always reserve, and a waiting header can neither match a stored post nor reserve.
- Deadlock: from every reachable state the block can reach a drained state (both queues empty, no post outstanding) or the admitted stall. Every rule asserts that it does not lead out of the admitted stall, and a cover shows that the stall is reached.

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
     - 2, 4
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

The model holds these units:

- Dispatch holds one operation at a time. It takes a queue head, alternating between the queues when both can go, and it needs a free engine and an unlocked bin. It reserves pool entries against the registered free and reserved counts, locks the bin, and reads the bin's valid rows through the bin table ports. When the rows are back it hands the operation to the engine.
- An engine walks its list one entry per hop through its single request register, compares the key under the post's mask, and decides a hit or a miss. It then posts its writes one per cycle and is free once the last one is in its request register.
- Each bin table port serves one access per cycle, round robin among dispatch and the engines. Each bank serves one access per cycle, round robin among the engines, and holds the key and link words and the free map.
- A granted write lands in the macro in that cycle and returns an acknowledge on the return path in the next cycle. A granted read returns its data in the next cycle, so an uncontended hop takes 2 cycles.
- The lock of a bin counts the writes that its operation has posted to banks and bin tables, frees included. It is released once the engine has posted its last write and the count is back to zero.
- The allocator takes the next bank round robin and its lowest free row. The completion write goes to the window through its own round-robin port and needs no acknowledge.

Every decision of an engine is checked against reference lists that are updated at the decision. A hit must take the oldest matching entry of the reference list, and a miss must find no matching entry there. Each post completes once, and the retire unit checks posting order and the match. Each entry carries an owner (free, held, being freed), and the model checks that the free map, the free count and the number of held entries agree with the reference lists, and that the lists in the macros equal the reference lists whenever a bin is unlocked with no write outstanding. The liveness property asks that from every state the pipeline can drain: no operation in dispatch or the engines, no request or return in flight, every bin unlocked, and no header left waiting while the pool could cover it or a stored post matches it.

Decisions for the specification
-------------------------------

The models fix these rules, which the specification must state:

1. A header that cannot reserve is dispatched without a reservation. It locks its bin and takes an engine, and later headers wait behind it. On a hit it completes normally and leaves the queue. On a miss the engine writes nothing and the header stays at the head.
2. The wait of such a header is decided when its search ends, against the pool as it stands then. If the pool can cover the append at that point, the header is appended at once. Otherwise ``header_wait`` is set until the next PRQ append or entry free. A free or a returned reservation during the search must not be lost (see the wake-up counterexample below).
3. An operation reserves in the cycle in which it leaves its queue, which requires its bin to be unlocked. Its need is read from the valid bits then: a header needs 2 if its bin's UMQ has no end entry and 1 otherwise, a post needs 2 if its PRQ has no end entry and 1 otherwise. An append uses exactly its reservation, and a hit returns all of it.
4. Headers may reserve only while the entries that are free and not reserved, less the header's need, stay at or above 192. Posts never wait. With exact reservation, the reserve of the window plus one end entry per PRQ is enough, and one entry less is not.
5. Dispatch checks the pool against the registered free and reserved counts, and an allocation lowers both counts in the same cycle. When the model first updated the free count one step later than the reserved count, a post could not reserve.
6. A row's valid bit is set when its row write lands in the bin table, not when the write is posted.
7. Every write to a bank or a bin table (entry, link word, bin row, free) returns one acknowledge, and the completion write returns none. The bin stays locked until its operation's engine has posted its last write and every acknowledge has returned.
8. A hit posts the unlink first (the previous entry's link word, or the bin row when the entry is the head), then the free, then the completion. An append posts the entry write into the old end entry, then the bin row.
9. An allocation takes a row that was free before the cycle, so a free that lands in the same cycle can be given out from the next cycle.
10. Nothing in the block can move exactly when all of these hold: the header at the head of the header queue cannot reserve and matches no post on its PRQ, the command queue is empty, 128 posts are outstanding, and the oldest of them has not matched. The matching model shows that this state is reached and that no rule leaves it. At full size it needs at least 1,599 stored unexpected headers, because the PRQs hold at most 128 posts and 64 end entries.
11. The completions do not depend on how the header and post streams interleave, and this holds with the pool waits included, because a waiting header is served as if it had arrived after the posts that overtook it.

Counterexamples
---------------

Each counterexample below is the trace of a failing variant, given in the model's scale, followed by a testbench case at full size that the testbench drives at the ports. Headers and posts are written as (communicator, source, tag), and a post is exact unless a wildcard is named. Communicator *k* below 64 falls into bin *k*. Every case starts from reset.

Header waits at its queue head without a search
...............................................

Variant ``WAIT_WITHOUT_SEARCH``: a header that cannot reserve waits at its queue head and is not searched. Model trace (pool 6, window 2, reserve 3):

1. Headers H0 and H1 (source 1, tag 1) and posts P0 and P1 (source 1, tag 1) are accepted, which fills the window.
2. H0 and H1 miss and are stored, which leaves 3 entries free. P0 takes H0 and P1 takes H1, and after each free another header, H2 (source 0, tag 0) and then H3 (source 0, tag 1), is stored, so the pool stays at 3 free.
3. The completion of P0 leaves, and post P2 (source 1, tag 0) is accepted. It misses H2 and H3 and starts the PRQ with two entries, which leaves 1 free.
4. Header H4 (source 1, tag 0) reaches the queue head. It matches P2, but it cannot reserve, so it is never searched. P2 is now the oldest outstanding post, so only one more post fits in the window, and the one entry that it can free leaves the pool short of the 4 that H4 needs. The block hangs.

Testbench case:

1. Send 1,855 headers (0, 1, 1). Each misses. Check ``POOL_STATUS.free`` = 192 and ``UNEXPECTED_COUNT`` = 1,855.
2. Send post P0 (0, 1, 0). It misses and ``POOL_STATUS.free`` = 190.
3. Send 127 posts (0, 1, 2). Check ``POOL_STATUS.free`` = 63, ``WINDOW_STATUS`` = 128 and window full, and ``cmd_ready`` low.
4. Send header H (0, 1, 0). It cannot reserve, but it must be searched and complete P0. Check a completion with sequence number 0, source 1, tag 0 and H's message handle, ``POOL_STATUS.free`` = 64, ``header_wait`` low, and ``cmd_ready`` high again.

Two entries reserved for every post
...................................

Variant ``RESERVE_TWO_PER_POST``: every post reserves two entries, with the reserve still at window plus end entries. Model trace (pool 6, window 2, reserve 3):

1. Headers H0 and H1 (source 1, tag 1) are stored, which takes 3 entries and leaves 3 free.
2. Post P0 (source 1, tag 0) misses and starts the PRQ with two entries, which leaves 1 free.
3. Post P1 (source 1, tag 1) needs one entry but reserves two, and only one is free. The post cannot reserve.

Reserve one entry short
.......................

Variant ``RESERVE_ONE_SHORT``: headers may go down to window plus end entries less one. Model trace (pool 6, window 2, reserve 2): three headers (source 1, tag 1) are stored, which leaves 2 entries free, and then posts P0 (source 1, tag 0) and P1 (source 1, tag 1) miss. P0 takes both entries for the new PRQ, and P1 cannot reserve.

Testbench case for both reserve variants:

1. Send 1,855 headers (0, 1, 1). Check ``POOL_STATUS.free`` = 192 and ``UNEXPECTED_COUNT`` = 1,855.
2. Send header X (0, 1, 1). It must wait: check ``header_wait`` high, ``POOL_STATUS.free`` = 192 and ``UNEXPECTED_COUNT`` still 1,855.
3. Send post Y (0, 1, 1). It takes the oldest stored header, and the freed entry must wake X, which is then stored. Check one completion (sequence number 0), then ``POOL_STATUS.free`` = 192, ``header_wait`` low and ``UNEXPECTED_COUNT`` = 1,856.
4. For *k* = 0 to 63, send post (*k*, 1, 0). Each starts the PRQ of bin *k* with two entries. Check ``POOL_STATUS.free`` = 64.
5. Send 64 posts (1, 1, 0). Check that every post is accepted without the command-queue watchdog monitor firing (``WATCHDOG_LIMIT`` = 64), that 128 posts are outstanding, and that ``POOL_STATUS.free`` reads 0, which shows that the last post found its entry.

Lock released before the acknowledges, a post and a header
..........................................................

Variant ``UNLOCK_BEFORE_ACK``: the bin is unlocked as soon as the engine has posted its last write. Model trace, cycle by cycle (one header, one post, both tag 0 on bin 0):

1. Cycle 1: post P is accepted. Cycle 2: dispatch locks bin 0 and reserves two entries. Cycle 3: the engine gets P.
2. Cycle 4: the UMQ is empty, so P misses, takes entries 0 and 4, and posts the entry write into entry 0.
3. Cycle 5: header H is accepted. The engine posts the PRQ row write and is free, and the bin is unlocked with two writes outstanding.
4. Cycle 6: dispatch takes H. The PRQ valid bit that it reads is still clear, because P's row write lands only in this cycle, so H sees an empty PRQ.
5. Cycles 7 and 8: H misses and is appended to the UMQ. P and H are both stored and match each other.

Testbench case: post P (0, 0, 0), then header H (0, 0, 0) *G* cycles later, for every *G* from 0 to 24. Run each gap once with no other traffic and once while communicators 1 and 2 carry a steady stream of unexpected headers and posts that take them, so that bin table A (bin 0's PRQ row, bin 1's UMQ row) and the banks are loaded. Every time, H must complete P (one completion with P's sequence number and H's handle), ``UNEXPECTED_COUNT`` must not count H, and ``POOL_STATUS.free`` must be 1 less than before P, for the PRQ's end entry.

Lock released before the acknowledges, two posts
................................................

Same variant, with two posts on one bin:

1. Cycles 1 to 4: post P0 (bin 0, tag 0) is dispatched, misses and posts its entry write.
2. Cycle 5: post P1 (bin 0, tag 0) is accepted, P0's engine posts the row write, and the bin is unlocked.
3. Cycle 6: dispatch takes P1 and reads the PRQ valid bit before P0's row write lands, so P1 also sees an unused PRQ.
4. Cycle 8: P1 takes two new entries and rewrites the PRQ row over P0's. P0 is lost from the list and its two entries are never freed.

Testbench case: post P0 (0, 0, 0) and post P1 (0, 0, 1) *G* cycles apart, for every *G* from 0 to 24, with and without the background traffic of the previous case, then header H0 (0, 0, 0) and header H1 (0, 0, 1). H0 must complete P0 and H1 must complete P1, in that order, and ``POOL_STATUS.free`` must end at 2,047 and ``UNEXPECTED_COUNT`` at 0.

The other form of this race, a header that matches one post twice, was not reached at the model's size. An engine posts its unlink write first, and no other traffic in the model's budget delays it long enough. The design review's directed case of two headers with one source and tag against a one-entry PRQ still covers it.

Waiting header woken only after its miss
........................................

Variant ``WAKE_ONLY_AFTER_MISS``: a header without a reservation that misses always waits for the next PRQ append or entry free, as the interface states it. Model trace (pool 8, reserve 4, two bins):

1. Header H0 (bin 0, tag 1) and header H1 (bin 1, tag 0) are stored, which takes 4 entries.
2. Post P0 (bin 1, ``any_tag``) takes H1.
3. Post P1 (bin 0, tag 1) is dispatched, reserves two entries for a new PRQ, and starts to search bin 0's UMQ.
4. Header H2 (bin 1, tag 1) arrives. With P1's reservation held it cannot reserve, so it is searched without one.
5. P1 takes H0, returns its reservation, and frees H0's entry, all before H2's search ends.
6. H2 misses and waits. The pool can now cover it, but no later free or PRQ append comes, so H2 waits for ever with room in the pool.

Testbench case:

1. Send 8 posts (1, 0, 5). They miss and fill bin 1's PRQ with 9 entries.
2. Send 1,845 headers (0, 1, 1). Check ``POOL_STATUS.free`` = 193.
3. Send post P (0, 1, 1) and, 1 cycle later, header X (1, 2, 2). P reserves two entries (bin 0's PRQ is unused) and takes the oldest stored header. X needs two entries for bin 1's new UMQ, so it cannot reserve while P's reservation is held, and it is searched through bin 1's 8 posts while P's free lands.
4. Within 200 cycles, X must be stored: check ``UNEXPECTED_COUNT`` = 1,846, ``header_wait`` low and ``POOL_STATUS.free`` = 192, and that the header-queue watchdog monitor does not fire (``WATCHDOG_LIMIT`` = 64). Repeat with the offset between P and X from 2 cycles before to 4 cycles after.

Admitted stall
..............

The matching model reaches the admitted stall and no rule leaves it. At the model's scale the pool is mostly empty in that state, because the reserve of 3 is half the pool. Testbench case at full size, continuing the reserve case above after step 5:

1. Send header Z (0, 1, 1), which matches no post. It cannot reserve, is searched, misses and waits. Check ``header_wait`` high.
2. Send headers (0, 1, 0), which would match the posts, until ``hdr_ready`` stays low. They wait behind Z.
3. With ``WATCHDOG_LIMIT`` = *L*, check that the header-queue-head and retire-head monitors fire within *L* + 4 cycles, that no completion leaves, and that ``HEADER_COUNT`` equals the number of headers accepted, so that none was dropped.

Findings against the interface
------------------------------

The models show three points of the interface's pool rules that must change or be made exact:

- The rule that a waiting header "searches it again after the next post is appended to a PRQ or the next entry is freed" loses a free or a returned reservation that happens during the header's search, and the header can then wait for ever with room in the pool. The rule must say that on a miss the header waits only if the pool still can't cover it when the search ends.
- The stall "a window full of posts that match no stored header" is the state given in decision 10. Posts later in the window may have matched. It is the oldest one that has not, and the command queue is empty. "Free entries all kept for posts" means that the free, unreserved entries less the header's need (2 for a UMQ with no end entry) are below 192.
- The reserve holds whatever the window is doing, so when the window is full of posts on their PRQs, up to 192 entries stay free while a header waits. The models check the rule as it stands. A reserve that shrinks by one for every post on a PRQ would release those entries, and it is not modelled.

The remaining rules of the interface's pool, matching and ordering sections held in both models at their sizes.

What the models leave out
-------------------------

The matching model has one bin, so it leaves out the bin hash, the bin lock, concurrency between bins, and the end entries of other bins. Its operations are atomic and untimed. Its queues are 2 deep instead of 4, sequence numbers count modulo the window, and the pool is so small that the admitted stall appears with nearly empty lists.

The pipeline model bounds the traffic to five operations per run, so it does not reach a full pool or long lists, and it has no source field and no ``any_source`` flag (the matching model covers both). It shortens the hop to 2 cycles by merging the crossbar registers and the bank input and output registers, so it checks the ordering that the arbiters and the lock allow but not the block's latencies. The ingress skid buffers and registered ready, the completion port's backpressure (it is always ready), the bin hash, the allocator's lowest-free-row register and every bypass are left out, because the plan states none that affects ordering.

Neither model holds the register port, the watchdog, reset or scan. Hop times, throughput and the 8-cycle hop limit are measured by the testbench, not by the models.

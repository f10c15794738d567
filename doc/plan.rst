Specification
=============

``enamel_tmu`` matches MPI message headers against posted receives and posted receives against unexpected messages, and releases one completion per post in posting order. It is one flat ASAP7 block on one 900 MHz clock (1.111 ns), built around 20 SRAM macros. The NIC carries two instances, one per network port, and they share nothing. What you see at the ports and registers is specified in :doc:`interface`. This page specifies how the block is built and derives its main sizes and margins.

All 20 macro views in the kit are typical only. The constraints derate them by 10%, and the figures on this page that rest on them are marked as estimates.

Design
------

A header enters on the north edge, passes the header ingress, and waits in the header queue. Dispatch takes it from the queue head, reserves pool entries for a possible miss, locks its bin, reads the bin's list heads and tails, and hands it to a free list-walk engine. The engine walks the bin's posted-receive list (PRQ) through the crossbar and the eight banks, one entry per hop. On a hit it unlinks the post, frees its entry and writes a completion into the retire window. On a miss it appends the header to the bin's unexpected-message list (UMQ). A post takes the same path from the south edge, searches the UMQ first, and is appended to the PRQ on a miss. The retire unit releases completions on the south edge in sequence-number order.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 22 22 42

   * - Unit
     - Module
     - Instance
     - Job
   * - Reset tree
     - ``tmu_reset``
     - ``u_rst``
     - Two register stages from ``rst_n`` to a reset leaf for every unit, and the port enable
   * - Header ingress
     - ``tmu_ingress`` (``IS_CMD`` = 0)
     - ``u_hdr_in``
     - Input register, registered ready, 4-entry header queue, field extraction, bin hash
   * - Command ingress
     - ``tmu_ingress`` (``IS_CMD`` = 1)
     - ``u_cmd_in``
     - The same for posts, plus sequence numbers and the 128-post window check
   * - Dispatch
     - ``tmu_dispatch``
     - ``u_dispatch``
     - Queue heads in order, pool reservation, bin lock, prefetch of the bin rows, hand-off to a free engine
   * - Bin tables
     - ``tmu_bin_table``
     - ``u_bin_a``, ``u_bin_b``
     - Head and tail of every list, split by bin parity, one access per cycle each, round robin among dispatch and engines
   * - Engines
     - ``tmu_engine``
     - ``g_engine[e].u_engine``
     - List walk, masked compare and next-pointer select, unlink, append, completion write
   * - Crossbar
     - ``tmu_xbar``
     - ``u_xbar``
     - Requests from the engines to the banks, read data and write acknowledges back, one register at each end
   * - Banks
     - ``tmu_bank``
     - ``g_bank[b].u_bank``
     - Round-robin arbiter, key and link macros, input and output registers, free map with its lowest free row
   * - Allocator
     - ``tmu_alloc``
     - ``u_alloc``
     - Hands out entries in bank order, takes frees, keeps the free count
   * - Retire
     - ``tmu_retire``
     - ``u_retire``
     - Completion window, in-order release at up to one completion per cycle, output skid and register
   * - Registers
     - ``tmu_regs``
     - ``u_regs``
     - Register port, configuration, status, counters, progress watchdog, ``reg_irq``
   * - Wrappers
     - ``tmu_clock_gate``, ``tmu_sram_sp``, ``tmu_sram_bin``, ``tmu_rf_2p``
     - ``u_icg``, ``u_macro``
     - Clock gate (``ICGx2_ASAP7_75t_L`` with its test enable on ``scan_en``), bank macro, bin table macro, two-port register file

``NUM_ENGINES`` sets the number of engines (3 to 6, default 4). It changes throughput and size, and nothing else that you can see at the ports apart from the ``ID`` register.

Data structures
---------------

The pool holds 2,048 entries. An entry index is ``{bank[2:0], row[7:0]}``, and the entry's key word and link word sit at that row in the bank's key macro and link macro. The key word has the layout of the low half of ``hdr_data`` and ``cmd_data``. The link word holds the rest (``tmu_pkg::link_t``).

.. list-table:: Link word
   :header-rows: 1

   * - Bits
     - Field
     - PRQ entry
     - UMQ entry
   * - 10:0
     - ``next``
     - Next entry of the list
     - Next entry of the list
   * - 26:11
     - ``seq``
     - Sequence number of the post
     - Not used
   * - 58:27
     - ``handle``
     - Receive handle
     - Message handle
   * - 59
     - ``any_source``
     - Flag of the post
     - 0
   * - 60
     - ``any_tag``
     - Flag of the post
     - 0
   * - 63:61
     - Reserved
     - 0
     - 0

Link words are kept in their own macros because the single-port macros have no write mask. An unlink rewrites only a link word, and an append writes both words of one entry in the same cycle.

Every list that has been used since reset ends in an end entry (sentinel), which the tail pointer names. The list is empty when head and tail are equal. An append writes the new key and link word into the end entry, allocates a new end entry, and moves the tail to it. The engine does not have to read or rewrite the old tail's link word. A list's first append allocates two entries, the entry and its end entry. End entries are never freed before the next reset.

The communicator hash selects one of 64 bins, each with one PRQ and one UMQ. Each list has a row (``tmu_pkg::row_t``, head and tail) in one of the two bin tables, split by bin parity:

.. list-table:: Bin tables
   :header-rows: 1

   * - Table
     - Row *b* for even *b*
     - Row *b* for odd *b*
   * - ``u_bin_a``
     - PRQ of bin *b*
     - UMQ of bin *b*
   * - ``u_bin_b``
     - UMQ of bin *b*
     - PRQ of bin *b*

Both tables are addressed by the bin, and the two rows of one bin are always in different macros, and dispatch can read them in the same cycle. A valid bit per row, in flip-flops, is cleared by reset and set by the list's first append. A row whose valid bit is clear is not read, and the tables need no clearing sweep after reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Use
   * - ``g_bank[b].u_bank.u_key.u_macro``
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - Key words
   * - ``g_bank[b].u_bank.u_link.u_macro``
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - Link words
   * - ``u_bin_a.u_ram.u_macro``, ``u_bin_b.u_ram.u_macro``
     - ``fakeram7_64x28``
     - 2
     - 14.63 x 6.0
     - List heads and tails
   * - ``u_retire.u_window_lo.u_macro``, ``u_retire.u_window_hi.u_macro``
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - Completion window, ``cpl_data[63:0]`` and ``cpl_data[127:64]``

The sizes are those of the kit's abstracts, and together the macros take 11,973 um2 (11,235.8 for the banks, 175.6 for the bin tables and 561.8 for the window). Each macro sits behind its wrapper and has a behavioural model of its own under ``rtl/models/`` for simulation. Macro contents are not reset. The row valid bits and the window valid bits make sure that no word is read before it has been written since reset.

Operation
---------

A header searches the PRQ of its bin from the head. The mask of the compare comes from the post, which on a PRQ search is the entry and on a UMQ search is the probe. On a hit the engine unlinks the entry. It rewrites the predecessor's link word, which it still holds from the previous hop, or it moves the bin head with a row write when the hit is the first entry. It then frees the entry and writes the completion. On a miss the engine appends the header to the UMQ. A post searches the UMQ. A hit completes the post at once and frees the unexpected entry, and a miss appends the post to the PRQ with its sequence number.

An engine posts its writes (entry, link word, bin row, free, completion) and is then free for the next operation. Dispatch keeps a lock bit for each of the 64 bins. The bit is set when the operation leaves its queue, and is cleared only when every bank and bin table that the operation wrote has returned its write acknowledge on the crossbar's return path. Dispatch prefetches and dispatches only unlocked bins. This serializes the operations on one bin in the order in which they leave their queues, and the second sees all writes of the first. Without it a header could read a bin row before a post's tail write had landed and miss that post, or two headers could both match one post before its unlink had landed.

Headers leave their queue in port order, and so do posts. When both queue heads can go, dispatch alternates between them. Completions enter the window at slot ``seq[6:0]`` through a round-robin arbiter over the engines, one per cycle, and the retire unit releases the slot at its head pointer once it is valid.

Hop pipeline
------------

A hop runs from an engine's read request to its next read request. It takes five cycles at any bank, because all banks have the same registers and the crossbar has one register at each end whatever the distance.

.. list-table::
   :header-rows: 1
   :widths: 8 46 16 30

   * - Cycle
     - Stage
     - Where
     - Longest path
   * - 1
     - Request register loaded
     - Engine
     - Issue logic
   * - 2
     - Request wires and 4:1 arbitration, bank input register loaded
     - Bank channel
     - Farthest bank, about 560 ps (estimate)
   * - 3
     - Macros sample address and data
     - Bank channel
     - Local, into the macro pins
   * - 4
     - Read data into the bank output register
     - Bank channel
     - 240 ps macro read with derate (estimate)
   * - 5
     - Return wires and 8:1 select, engine return register loaded
     - Engine
     - Farthest bank, about 560 ps (estimate)
   * - 6
     - Masked compare and next-pointer select, next request register loaded
     - Engine
     - 64-bit masked compare and 2:1 select

The request register of cycle 1 and the one loaded in cycle 6 are the same register, which makes the hop five cycles. The specification's limit is eight, which leaves three cycles spare. If the farthest banks' legs do not close, one more register can go on the request leg and one on the return leg of those banks. Their hop then takes seven cycles, within the limit, and the five-cycle figure of :doc:`interface` changes with it. Bank conflicts add cycles that are outside this budget.

The farthest leg runs from bank 0 to the farthest engine. Bank 0's channel is 138 um west of the middle of the 315.5 um macro row (157.8 - 16.7 - 3.0), and the farthest engine is about 50 um east of the middle, which makes about 188 um east-west. The pins run up to 42 um along the channel, and the engines sit about 20 um into the south band, which adds about 62 um north-south. The leg is therefore about 250 um. Buffered M4 and M6 at SS take 0.6 to 0.8 ps/um, or 150 to 200 ps for the leg. With the clock-to-output of the launching register, the 4:1 arbitration or the 128-bit 8:1 select, and the setup of the capturing register, the leg takes about 560 ps of the 1,111 ps cycle. These were floorplan estimates, and they fall well short. The routed block leaves +12.8 ps on bank 0's request path at SS, so that leg takes about 1,060 ps of the cycle, and the per-bank table of the exit criteria gives the measured slack of every bank (A5 in :doc:`design_review`). The macro read of 218 ps in the typical view is 240 ps with the 10% derate.

Throughput
----------

Dispatch prefetches the bin rows, and the unlink, free and completion writes are posted. An engine is therefore busy for about 2 cycles plus 5 per hop on a search that hits. A post that misses an empty UMQ needs no hop and takes about 3 cycles. The sustained workload pairs every match with one post that misses and one header that hits at its first or second entry, which costs at most 3 + 2 + 2 x 5 = 15 engine-cycles per match.

.. list-table::
   :header-rows: 1

   * - Engines
     - Cycles per match (15 / engines)
     - Margin to the target of 5
   * - 3
     - 5.0
     - None
   * - 4
     - 3.75
     - 1.25
   * - 5
     - 3.0
     - 2.0
   * - 6
     - 2.5
     - 2.5

Three engines have no margin against the target, which is why four is the default.

Each bin table serves one access per cycle. A match costs the tables 5 accesses while the header's UMQ is unused. The post reads its bin's two rows and writes the PRQ tail, and the header reads the PRQ row and, on a first-entry hit, writes the head. A header also reads its UMQ row at dispatch once that list is in use, because a miss appends to it, and the match then costs 6. In a bin of one parity, at most 4 of these fall on one table and 1 on the other. With traffic spread evenly over both parities each table takes at most 2.5 accesses per match. The tables then allow 2.5 cycles per match, which is the six-engine figure. The workload stores no header, so its UMQ rows stay unused. Traffic that keeps both lists of its bins in use costs 6 accesses and is bounded at 3.0 cycles per match. A second-entry hit writes no row and costs the tables only 4 accesses, or 2.0 cycles per match. Traffic on bins of one parity alone would cap the block at 3 to 4 cycles per match whatever the engine count. The banks see at most 4 accesses per match (two reads, one unlink and one append), which spread over 8 banks is 0.5 per bank per match, or about 13% of a bank's cycles at 3.75 cycles per match. Contention at the banks is therefore low, and its waits are reported apart from the hop figure.

A bin stays locked for its operation plus one write round trip, about 5 cycles more. A post that misses therefore holds its bin for about 8 cycles, a first-entry hit for about 12 and a second-entry hit for about 17. Because the post and the header of one match share a communicator, a match keeps its bin locked for at most 25 cycles. At 3.75 cycles per match, four busy engines keep 25 / 3.75, or about 7, bins locked at any time, and six engines about 10. These bins must all be different, and each queue stops while its head names a locked bin. Suppose the traffic cycles through N communicators with different bins, with the header stream D matches behind the post stream. A bin then returns to each queue head every N x 3.75 cycles. The post's lock must end before the header of its bin arrives and the header's lock before the next post of that bin:

- D x 3.75 >= 8, so D >= 3,
- (N - D) x 3.75 >= 17, so N - D >= 5,

and four engines need N >= 8. Six engines (2.5 cycles per match) need D >= 4 and N - D >= 7, or N >= 11. The senders set D, and the block cannot. With 16 communicators four engines keep their rate for any D from 3 to 11 and six for any D from 4 to 9, and the 16 bins split into 8 of each parity for the bin tables. The throughput figure of :doc:`interface` therefore holds for 16 or more communicators in rotation. On one communicator every operation waits for the bin lock of the one before it, because a header must see every earlier post of its communicator, and ``make throughput_one`` measures 19.3 cycles per match at four engines (A2 in :doc:`design_review`). A random choice of communicators gives no such spacing and needs many more of them for the same rate.

Backpressure and skids
----------------------

Every ready that the block drives is registered, so the headroom behind it follows "UCIe, Module 13, Backpressure", sections 6 and 7. The headroom must cover the launch rate times the number of registered boundaries in the ready path, counted from the point that decides to stop to the source.

The header and command ingress each have an input register, a registered ready and a 4-entry queue. A transfer passes the input register and enters the queue on the next edge, and the queue must hold everything that the port has accepted. The ready path has one registered boundary, the ready flip-flop, and the sender can launch one transfer per cycle, so one transfer can still arrive after the decision to stop. The ingress therefore raises its ready for the next cycle only while the queue has room for everything already accepted (its entries, the operation in the input register and a transfer on the current edge) and for that one transfer more. With 4 entries the port keeps one transfer per cycle while dispatch pops every cycle, and 4 operations wait when dispatch stops. The window check counts in the same way, with the posts in the input register and on the current edge counted as outstanding. It keeps ``cmd_ready`` high only while at most 127 posts are outstanding, and the transfer that can follow never takes the count past 128.

The completion output is the one place where the ready is not registered inside the block. ``cpl_ready`` steers the output register in the same cycle, and it reaches the block with 500 ps of input delay, which leaves 1,111 - 500 - 35 = 576 ps for the wire from the pin to the retire logic, up to about 150 um or 120 ps at SS, and the select and the enable of the 129 output flip-flops. The window read is not steered by ``cpl_ready``, because it would then have to reach the regfile's read enable in the same cycle. Reads are issued from registered state, and one regfile read takes one cycle. When ``cpl_ready`` falls in cycle *t*, the read issued in cycle *t* - 1 is in the regfile and the read issued in cycle *t* is starting, so two completions are in flight behind the output register and must be held there. The read data is taken in the cycle after every read, into the output register or into a two-entry skid, so the design does not rely on the macro holding its read data, which the kit's views do not state. A read is issued only while the output register, the skid and the read in flight hold at most 2 completions, which leaves room for the new one whatever ``cpl_ready`` does. With that rule ``cpl_valid`` stays high in back-to-back cycles while ``cpl_ready`` is high.

Pool reservation
----------------

An operation reserves pool entries when it leaves its queue, before its bin is locked, so an engine never waits for the pool. It reserves exactly what its miss would need. That is one entry when the target list already has its end entry (its row valid bit is set) and two when it does not. An operation leaves its queue only when its bin is unlocked, and the valid bit that it reads therefore includes all earlier appends to the list. A hit returns its reservation.

Dispatch keeps the unreserved free count F, the free entries less the reservations still held. Every room check below is made from F in dispatch, never from ``POOL_STATUS.free``, which does not subtract reservations (L3 in :doc:`design_review`). The check adds the reservation made in the cycle before, which waits one cycle in its own register, so no entry is booked twice.

The reserve of 192 = 128 + 64 (``tmu_pkg::POST_RESERVE``) exists so that every post that the window admits can store itself: at most 128 posts are outstanding, only outstanding posts are stored in a PRQ or hold a reservation, and the 64 PRQs hold at most one end entry each. Let U be the entries that posts hold (stored posts, their reservations and PRQ end entries), so that U <= 192. While headers keep F >= 192, F >= 192 - U, and a post that needs n entries has U + n <= 192, so n <= F. The count is exact only with exact reservation: if every post reserved two entries, 64 end entries and 127 stored posts give U = 191 and F can be 1.

Releases 1.0 and 1.1 held headers to F >= 192 at all times. That leaves a state that only a reset ends (A1 in :doc:`design_review`): unexpected headers fill the headers' share, the header at the queue head can't reserve and matches nothing, a header behind it that matches a stored post waits with it, and either the window is full behind an unmatched oldest post or the host offers no post, as in a blocking receive of that post (L1). An entry that no admitted post can still claim is idle, so release 1.2 lends the reserve to headers and gives posts the search-only path that headers already had.

Let N be the admitted posts that have not yet tried to reserve: the posts in the command ingress's input register and queue. A post is admitted when the command port accepts it. Once the post at the head of the command queue has been dispatched without a reservation, N is 0 until that post leaves the queue, because the posts behind it can't try before it does. Counting them would keep entries for posts that can't use them, and it would hold back a header that could reserve while a header behind it matches the waiting post, a stall that is not exhaustion. The rules are:

- A header that needs n entries reserves when F - n >= 192. It may also reserve below 192, lending the reserve, while the window is full (128 posts outstanding) or while N = 0, and then only when F - n >= 2N. Both conditions are read from registers. The command ingress holds at most four posts, its input register included, so N is at most 4 and the lend compares F with at most 12, a constant compare for each value of N.
- A post that needs n entries reserves when F >= n. Outside a lend F >= 192 - U holds as above, so a post fails this check only after a lend has taken the entries that it would need.
- An operation that can't reserve is still searched. It is dispatched search-only from the head of its queue, takes its bin lock and an engine, and searches its list (a header the PRQ, a post the UMQ). A hit completes normally, frees the stored entry and takes the operation off its queue. A miss writes nothing and unlocks the bin, and the operation stays at the head of its queue and waits (``header_wait``, ``post_wait``). A waiting header is searched again after the next PRQ append, entry free, returned reservation or post that starts to wait, and a waiting post after the next UMQ append, entry free or returned reservation. These are the only events that can change the outcome: an append may bring a match, a free or a return may bring room, and a post that starts to wait has tried, which lowers N and can open the lend. A post dispatched with a reservation also lowers N, and it is followed by its own append or free. A return without a free comes from a meet, which can leave a header that was refused room while the meeting header's reservation was held. A UMQ append never reaches a waiting post's own bin, because a header on that bin meets the waiting post instead of being appended, so that wake-up only restarts a post whose outcome it can't change. An event during the search counts, so no wake-up is lost.
- Waiting heads meet. A search that misses its list, with or without a reservation, also compares the operation at the head of the other queue when that one waits on the same bin, as if it were the list's last entry. The waiting operation is younger than every stored entry of its bin, since its search missed them and no append to its own list has happened since it began to wait, and older than everything queued behind it, so the oldest-match rule holds for both. On a match one completion is written for the post, with the header's fields, no entry is written or freed, the searching operation's reservation is returned and both leave their queues. Dispatch computes the masked compare of the two queue heads, which are both registers, and hands only its result to the engine with the job, so the compare is not on the walk's path (L2 in :doc:`design_review`). The completion of a meet is made of the two heads alone, so dispatch takes it into a register of its own when it dispatches a job that may meet, and sends it to the retire unit, as a fifth writer beside the engines, once the engine reports the meet. At most one job that may meet is in flight, because the other head waits on the job's bin and the job holds that bin's lock. A job that may meet waits at dispatch while the last meet's completion has not yet been taken. A meet frees no entry, so its returned reservation is a wake-up event of its own.

Lending keeps every post that is admitted while the lend holds able to reserve: it keeps 2N entries, and a post needs at most two. Posts admitted after a lend may find fewer entries than they need. They take the search-only path, so a post that matches a stored header still completes, and one that matches a waiting header completes by the meet. A post that needs entries that are not there and matches nothing waits at the head of the command queue, and the posts behind it wait in posting order.

The property that the rules give, checked by both protocol models (:doc:`models`) and exercised by ``test=pool``, is the drain property: from every reachable state, a host that may stop posting and a parser that sends only headers that match stored or waiting posts reach either a drained state, in which both queues are empty and no post is outstanding, or the admitted stall. The admitted stall is pool exhaustion: every operation at a queue head needs more entries than are free and matches nothing stored or waiting. In that state nothing in the block changes until a post hits a stored header, which frees its entry, or a reset. A post can end it only when it reaches the head of the command queue, so a stall in which a post waits at that head ends only with a reset, and so does one with 128 posts outstanding, since no post can then be accepted. Both models keep release 1.1's rule, the lend without its condition on N and the window, and the lend without the meet as failing variants, each of which violates the drain property (L4 in :doc:`design_review`).

A lend without the condition, in which headers may always use the reserve down to 2N, also keeps the drain property in both models at their sizes (:doc:`models`). The condition is kept because it holds the reserve while posts are queued and the window has room. In a mixed stream the command queue is seldom empty, so a burst of unexpected headers stops at 192 free entries and the posts that follow still reserve, where the simpler rule would let the burst take the pool down to 2N and send those posts down the search-only path. The condition costs a few gates that are read from registers.

Dispatch gains the lend condition, the room check for posts, a wake-up for the command head and the meet's completion register, the engine gains the meet state, and the retire unit takes a fifth writer. A first version in which each engine carried the other head's fields (80 bits) placed 320 more flip-flops and their nets across the engines, and its global route did not converge (10 overflows after 30 iterations, at the east end of the south band where engines 2 and 3 meet bank 7's buses), so the fields now stay in dispatch. The room checks and the lend sit on the dispatch loop, the block's worst path, so the lend's compares are taken from registers only, ahead of the selects that the header's row valid bits drive.

Clocking
--------

There is one clock, ``clk``, at 1.111 ns in functional mode and 10 ns in scan shift. The constraints carry the specification's uncertainty and 5% on-chip variation on cells and nets.

The clock pins of the 16 bank macros are tapped from the tree ahead of their bank registers, so the macro clock arrives early. The bin tables and the window regfiles are clocked with the registers around them. The early offset adds to the setup margin of the read into the bank output register and to the hold margin of the macro inputs. It is about 50 ps at SS and, being built from tree buffers, shrinks to about 28 ps at FF. The macros' hold of 50 ps comes from a typical-only view and does not shrink at FF. Macro input hold therefore binds at FF, and it is checked there. Both offsets are estimates until the clock tree is built, and the hold check at FF in the full signoff run gives the measured margin.

Wide data registers are clock gated through ``tmu_clock_gate``. These are the queue entries, the engine probe and held words, the bank input and output registers, the crossbar return registers and the retire output data. Valid bits and state bits are never gated, because a synchronous reset reaches a gated flip-flop only while its gate is open. The test enable of each gate is ``scan_en``, which opens the gates for scan shift.

The clock tree keeps every clock net short, so that clock-pin slew stays within the specification's 60 ps at TT. ``route-4`` reached 154 ps on 215 register clock pins, through three kinds of long net: one clock gate driving registers spread over up to 240 um, leaf buffers of 20 registers grouped by count alone over up to 166 um, and the builder's last H-tree level driving up to 15 cluster buffers over about 100 um. The flow now clones each clock gate before the tree is built, so that each clone clocks the registers of one region at most 30 um wide and tall and stands at their centre. Below each gate or clone, leaf buffers take at most 16 registers within 20 um. Every net of the built tree whose driver and loads spread more than 30 um is split into groups within 30 um, each with a ``BUFx12`` at its centre, and a group farther than 30 um from the driver is reached through repeaters. ``make clock_slew`` reads the slew at every clock-tree pin of the final layout at SS, TT and FF in both modes, and fails on any pin over 60 ps at TT. In ``route-11`` the worst pin reads 54.2 ps at TT, 62.3 ps at SS and 50.6 ps at FF, each at ``clock_split15703/A``. The constraints set no slew limit on clock paths, so the tree is not held to 60 ps at SS (A3 in :doc:`design_review`).

Registers at ports must take the clock within 5% of the period (55.6 ps) of the mean arrival at all registers, at every corner, because the port budgets count from that mean. The split nets keep the loads of one net in step but not the branches of the tree, and in ``route-5`` the free registers at the two ends of the strip came up to 110 ps after the mean. The clock tree stage therefore moves each leaf of the free tree whose registers arrive more than 30 ps from the free registers' mean to the tree net that brings them nearest to it, reached through repeaters where it lies up to 100 um away. The clock gates' delay chains then align the gated registers to the same mean.

Reset
-----

``rst_n`` is synchronous. ``tmu_reset`` passes it through two register stages to its leaves, and all leaves are at the same depth, so all units enter and leave reset in the same cycle. Each valid bit, pointer and state bit is cleared by its unit's leaf, apart from the valid bit of an ingress input register, which clears itself one edge after the ready in front of it falls. The port flip-flops (``hdr_ready``, ``cmd_ready``, ``cpl_valid``, ``reg_ack``, ``reg_irq``, ``reg_rdata``) take raw ``rst_n`` as their synchronous clear and are low from the first edge at which ``rst_n`` is sampled low. ``port_enable`` holds them low until two cycles after the leaves have left reset, so no port accepts a transfer while the logic behind it is in reset. :doc:`interface` gives what you see at the ports.

.. list-table:: Reset at the minimum length, values after each edge
   :header-rows: 1

   * - Edge
     - ``rst_n`` sampled
     - First stage
     - Leaves
     - Units at the edge
     - Port flip-flops
   * - *k*
     - 0
     - 1
     - 0
     - Running, and take a transfer that completes on this edge
     - 0
   * - *k* + 1
     - 0
     - 1
     - 1
     - Running
     - 0
   * - *k* + 2, *k* + 3
     - 0
     - 1
     - 1
     - In reset
     - 0
   * - *m* = *k* + 4
     - 1
     - 0
     - 1
     - In reset
     - 0
   * - *m* + 1
     - 1
     - 0
     - 0
     - In reset
     - 0
   * - *m* + 2, *m* + 3
     - 1
     - 0
     - 0
     - Running
     - 0, ``port_enable`` 1 after *m* + 3
   * - *m* + 4
     - 1
     - 0
     - 0
     - Running
     - ``hdr_ready`` and ``cmd_ready`` 1

The units are in reset for as many edges as ``rst_n`` is low, two edges later. The minimum of four edges counts two edges for the two stages of the tree, which bring all units into reset in the same cycle, and two edges for the ingress and retire handshakes. These discard the transfer that was taken on edge *k* into an ingress input register and the window read that was issued in the last running cycle towards the retire skid. Fewer edges are not enough. With one, ``port_enable`` is still high at the next edge, and a header taken then is discarded without notice (A7 in :doc:`design_review`).

Test
----

Every flip-flop is scanned. The 16 chains are stitched by location after placement, from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the east edge. Each chain takes one of 16 bands of equal flop count, from south to north, runs west along the south half of its band and back east along its north half. Both ends of every chain therefore lie at the east edge beside its ports, and no link of a chain crosses the die. In ``route-4`` the chains took slabs from east to west, and the chain of the westmost slab drove ``scan_out[14]`` over about 320 um, 81 ps late at SS and over its output load limit. The ASAP7 scan flip-flop has only a QN output, so the chains invert at each stage, and the shift pattern of a chain depends on the parity of its length. The chain lengths and their parities come from the scan stitching run. The macros are not on the chains. A regroup of each chain by clock leaf after the tree, which keeps its flops, ports and course, was tried in ``route-7`` and is off (``TMU_SCAN_REGROUP``), because that run routed worse.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ``scan_en``
   * - ``func``
     - 1.111 ns
     - Held at 0 by case analysis
   * - ``scan_shift``
     - 10 ns
     - Free and timed with its port budget

``scan_en`` is not held in ``scan_shift``, because an enable that keeps one value in every mode leaves the scan-enable network to every flip-flop and clock gate untimed. The requirements set no budget for the scan ports on the east edge. The constraints give ``scan_en``, ``scan_in`` and ``scan_out`` 40% of the period in both modes (444 ps in ``func`` and 4 ns in ``scan_shift``), which leaves the block the larger part for the scan-enable tree and the chain ends (A8 in :doc:`design_review`).

Floorplan
---------

The die is a 4:1 strip with its long axis east-west, between the receive packet parser on the north edge and the host command engine on the south. Its area is set by 50% utilization of the area left after macros and halos, using the halos that the floorplan script draws:

.. code-block:: text

   core_area = macro_area + halo_area + standard_cell_area / 0.5
   width     = sqrt(4 x core_area)
   height    = width / 4

The macro row is 315.52 um wide, so the die holds it only when core_area >= 315.52^2 / 4 = 24,888 um2, that is when halo_area + 2 x standard_cell_area >= 12,915 um2. The floorplan script must print the width that it derives and fail when the row does not fit.

.. list-table:: Outline at RTL freeze (RTL of commit 2bd3e0b)
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Macro area
     - 11,973.2 um2
     - Kit abstracts, as above
   * - Halo area
     - 1,372.6 um2
     - Printed by the floorplan script (``make floorplan``)
   * - Standard-cell area
     - 7,538.6 um2 (49,403 cells)
     - The synthesized netlist with its scan flip-flops, as the floorplan script reads it
   * - Core area
     - 11,973.2 + 1,372.6 + 7,538.6 / 0.5 = 28,423 um2
     - The formula above
   * - Die
     - 339.66 x 84.288 um (aspect 4.03), core 339.66 x 83.70 um from y = 0.54 um
     - Height on the 0.048 um M4 pitch, the core in whole rows above two empty rows, the width in whole sites once it moves by less than 1.5 sites between passes

The halo area includes the two regfiles' halos at the die edge (review item R12). The rows hold 15,083.7 um2, so the starting utilization is 7,538.6 / 15,083.7 = 0.500. The outline and the pin edges are frozen with the RTL and do not change after it. A later change of the RTL needs a reason from a report, a review item or a failing test.

The 16 bank macros form one row flush with the north edge, banks 0 to 3 west of the middle and 4 to 7 east of it. Each bank has its key macro in MY and its link macro in R0, so that both face their pins into a shared channel of 6 um. The channel holds the bank's input and output registers and runs the macro pins south. Neighbouring banks abut on their pinless sides. The row is 16 x 16.72 + 8 x 6 = 315.52 um wide and 42 um tall. A bank's input and output registers are about 270 scan flip-flops (address, both write words and control in, both read words and the acknowledge out), or about 100 um2 of ``SDFHx1_ASAP7_75t_L`` cells in a channel of 252 um2. The channel has room for these registers and little else. The free map (256 flip-flops) is therefore placed in the south band below its bank, and the halos on the channel side must be narrow enough to leave the channel placeable.

The south band below the row is the die height minus 42 um, or 36.9 um at the smallest width that holds the row (78.9 - 42). Header ingress, dispatch, both bin tables, the allocator and the engines sit at its middle. The command ingress sits south of them, next to its pins. The two regfiles are 33.6 um tall, nearly the height of the band. They stand upright at the south edge under the east end of the bank row, 8 um apart with their pins facing each other, because a regfile turned by 90 degrees would bring its M4 supply pins parallel to the M5 straps. In the middle of the band they would block M1 to M4 where the bank buses of the whole east half cross (see R12 in the design review). At the east end only bank 7's buses pass them. The placer puts the retire logic between them and the completion pins, which span x = 172 to 226 um, so the window read data and the completion outputs travel up to about 150 um (A4 in :doc:`design_review`). The register block sits at the west end of the band. The crossbar buses run east and west along the band on M2, M4 and M6, and over the macros on M6. Header pins spread over the north edge above banks 3 and 4 and cross the row on M5 and M7 to the header ingress, about 100 um away.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Position
     - Ports
     - Pins
   * - North
     - Above banks 3 and 4 (78.9 um)
     - ``hdr_valid``, ``hdr_data[127:0]``, ``hdr_ready``
     - 130
   * - South
     - Middle third
     - ``cmd_valid``, ``cmd_data[127:0]``, ``cmd_ready``, ``cpl_valid``, ``cpl_data[127:0]``, ``cpl_ready``
     - 260
   * - South
     - Centre
     - ``clk``, ``rst_n``
     - 2
   * - West
     - South band
     - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``reg_irq``
     - 80
   * - East
     - South band
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33

The 130 header pins over 78.9 um are one every 0.61 um, or about one every 12 M5 tracks. Signals route on M1 to M7. M8 and M9 carry only the power grid.

Power grid
----------

The grid is an M8 and M9 mesh whose M9 straps are the block's supply pins. The M1 and M2 rails of the standard-cell rows are joined to it by via stacks. Over each macro, M5 straps are joined to the macro's M4 supply pins and to the mesh above. The M8 straps are 0.6 um wide at a pitch of 10 um, because the M6 landing pads of the M5-to-M8 via stacks take the strap's width and M6 may be at most 0.64 um wide across its direction (``route-4`` drew 1.2 um straps and failed M6.W.2 at 124 pads). The strap offset puts one VDD and one VSS strap across each bin table and three pairs across each window regfile. Over these four macros the M5 straps run at a quarter of the core pitch, 1.404 um, since ``route-4`` measured their drop as the block's worst (5.5% on VSS at ``u_bin_a``) with only two or three core straps over each.

Static IR drop is budgeted at 3% of 0.63 V, or 18.9 mV, on each rail. The specification assumes 3 mW for each 256x64 macro and 1 mW for each other macro at full activity. That is 16 x 3 + 4 x 1 = 52 mW, or 82.5 mA at 0.63 V, and 4.8 mA into each bank macro through its M5 straps. These macro figures are estimates. The logic's share comes from the activity of the workload run, and the IR figure from the full signoff run.

Verification figures
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derived here
     - Limit
     - Measured by
     - Measured
   * - Cycles per match, 4 engines
     - 3.75
     - 5.0
     - Testbench run ``test=workload`` (``cycles_per_match``)
     - 3.433 (commit 2bd3e0b, and the sign-off runs of ``route-4`` and ``route-11``)
   * - Cycles per match, 3 and 6 engines
     - 5.0 and 2.5
     - None, the figure shows scaling
     - ``make throughput``
     - 4.422 and 2.656 (commit b0af209)
   * - Longest uncontended hop
     - 5 cycles
     - 8 cycles
     - Testbench run ``test=hop`` (``hop_cycles`` and one figure per bank)
     - 5 cycles at every bank (commit 2bd3e0b)
   * - Worst setup slack, request and return path, per bank
     - About 1,111 - 35 - 560 = 516 ps on the farthest bank, before on-chip variation (estimate)
     - 0
     - Per-bank slack table from the signed-off database
     - .. Generated by scripts/plan_bank_table.py from build/backend/reports/bank_slack.txt (make bank_slack),
          timed on the signed-off ECO database of release-1.1, sha256 006c6ff12c4681c3a71e30ecf9a17dcc318f35237c398dd6a9889b9b78cac183. Do not edit.

       .. list-table:: Setup slack at SS per bank, ``release-1.1``
          :header-rows: 1

          * - Bank
            - Request path (ps)
            - Request endpoint
            - Return path (ps)
            - Return endpoint
          * - 0
            - +19.2
            - ``g_bank[0].u_bank.access_key[14]$_DFF_P_/D``
            - +149.3
            - ``u_xbar.g_return[0].u_return_gate.u_icg_clone6/ENA``
          * - 1
            - +30.9
            - ``g_bank[1].u_bank.access_key[15]$_DFF_P_/D``
            - +177.3
            - ``u_xbar.g_return[1].u_return_gate.u_icg_clone7/ENA``
          * - 2
            - +30.9
            - ``g_bank[2].u_bank.access_link[33]$_DFF_P_/D``
            - +145.2
            - ``u_xbar.g_return[2].u_return_gate.u_icg_clone6/ENA``
          * - 3
            - +89.7
            - ``g_bank[3].u_bank.access_link[33]$_DFF_P_/D``
            - +111.0
            - ``u_xbar.g_return[1].u_return_gate.u_icg_clone7/ENA``
          * - 4
            - +166.6
            - ``g_bank[4].u_bank.access_link[38]$_DFF_P_/D``
            - +164.1
            - ``u_xbar.g_return[2].u_return_gate.u_icg_clone6/ENA``
          * - 5
            - +127.6
            - ``g_bank[5].u_bank.access_link[0]$_DFF_P_/D``
            - +172.4
            - ``u_xbar.g_return[1].u_return_gate.u_icg_clone7/ENA``
          * - 6
            - +81.1
            - ``g_bank[6].u_bank.access_key[53]$_DFF_P_/D``
            - +142.2
            - ``u_xbar.g_return[1].u_return_gate.u_icg_clone7/ENA``
          * - 7
            - +60.7
            - ``g_bank[7].u_bank.access_row[3]$_DFF_P_/D``
            - +108.0
            - ``u_xbar.g_return[1].u_return_gate.u_icg_clone7/ENA``

       .. End of the generated per-bank table

       ``route-4``, not signed off, had -72.6 ps at bank 0.
   * - Static IR drop per rail
     - Budget 18.9 mV
     - 3%
     - Full signoff run
     - 12.9 mV (2.05%) on VSS and 17.6 mV (2.79%) on VDD in the full run of ``route-11``, which printed SIGNOFF PASS (``route-4``: 34.5 mV, 5.48%, on VSS)

:doc:`design_review` lists each hazard that the plan was checked against and the test or run that covers it.

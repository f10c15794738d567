Interface
=========

ENAMEL-TMU matches MPI message headers against posted receives and posted receives against unexpected messages, and returns one completion for every post, in posting order. This page gives what you see at the ports and registers of ``enamel_tmu``. It is written so that you can verify the block from it without looking inside.

Every port is synchronous to ``clk`` (1.111 ns in functional mode). ``rst_n`` is an active-low reset, sampled on the rising edge of ``clk``. The parameter ``NUM_ENGINES`` (3 to 6, default 4) sets the number of list-walk engines and changes only throughput and the ``ID`` register. The block is built and signed off with four engines, and the timing figures below hold for four. Other counts were not taken through timing closure.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - south
     - Core clock, also the scan shift clock
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset, active low, synchronous
   * - ``hdr_valid``, ``hdr_data``
     - in
     - 1, 128
     - north
     - Message headers from the receive packet parser
   * - ``hdr_ready``
     - out
     - 1
     - north
     - Header accepted
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 128
     - south
     - Posted-receive commands from the host command engine
   * - ``cmd_ready``
     - out
     - 1
     - south
     - Command accepted
   * - ``cpl_valid``, ``cpl_data``
     - out
     - 1, 128
     - south
     - Completions to the completion-queue writer
   * - ``cpl_ready``
     - in
     - 1
     - south
     - Completion accepted
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - west
     - Register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - west
     - Register acknowledge and read data
   * - ``reg_irq``
     - out
     - 1
     - west
     - Interrupt, active high, level
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 16
     - east
     - Scan enable and chain inputs
   * - ``scan_out``
     - out
     - 16
     - east
     - Chain outputs

The three data interfaces use valid/ready. A transfer takes place on a rising edge of ``clk`` at which both valid and ready are high. Once the sender raises valid it must hold valid and data steady until the transfer. The block drives ``hdr_ready``, ``cmd_ready`` and ``cpl_valid`` straight from flip-flops, and never waits for a valid before raising a ready. ``cpl_data`` is undefined while ``cpl_valid`` is low.

``scan_en`` must be low in functional operation. In the RTL ``scan_out`` is driven low and ``scan_in`` is not read, because the chains are stitched into the netlist after placement.

Data formats
------------

Headers and posts carry the same 64-bit key in their low half. The communicator is compared exactly. The source and tag of a post can be wildcards.

.. list-table:: ``hdr_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Communicator
   * - 31:16
     - Source rank
   * - 63:32
     - Tag
   * - 95:64
     - Message handle
   * - 127:96
     - Reserved, ignored

.. list-table:: ``cmd_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Communicator
   * - 31:16
     - Source rank, ignored when ``any_source`` is set
   * - 63:32
     - Tag, ignored when ``any_tag`` is set
   * - 95:64
     - Receive handle
   * - 96
     - ``any_source``
   * - 97
     - ``any_tag``
   * - 127:98
     - Reserved, ignored

.. list-table:: ``cpl_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Sequence number of the post
   * - 31:16
     - Source rank of the matched header
   * - 63:32
     - Tag of the matched header
   * - 95:64
     - Receive handle of the post
   * - 127:96
     - Message handle of the matched header

Every accepted post gets a 16-bit sequence number. The first post after reset gets 0, and each later post gets the next number, modulo 65,536.

A header with key *h* and a post with key *p* and flags match when

.. code-block:: text

   ((h ^ p) & ~mask) == 0
   mask = (any_tag ? 64'hFFFFFFFF_00000000 : 0) | (any_source ? 64'h00000000_FFFF0000 : 0)

Matching rules
--------------

The block keeps two ordered lists for every communicator. The posted-receive list (PRQ) holds posts that have not matched, and the unexpected-message list (UMQ) holds headers that have not matched. Both are kept in arrival order.

- A header searches the PRQ of its communicator from the oldest post. The first post that matches is removed and completes with this header. If none matches, the header is appended to the UMQ.
- A post searches the UMQ of its communicator from the oldest header. The first header that matches is removed and the post completes with it. If none matches, the post is appended to the PRQ.

Headers are taken in the order in which they were accepted on the header port, and posts in the order in which they were accepted on the command port. The order between a header and a post is free. For example, when a header and a post of one communicator that match each other are accepted in the same cycle, either may search first. Both orders give the same completions, because swapping one header with one post that are next to each other in the combined order leaves every match unchanged. The same holds for any interleaving of the two streams, so the completions that the block gives depend only on the header stream and the post stream, and not on their relative timing. A reference model may therefore process the two streams in any interleaving, for example by acceptance cycle.

Two headers with one communicator, source and tag never both match one post. A post never completes twice, and a header is never used by two posts.

Completions
-----------

Every post completes exactly once, when it matches. Completions leave on the completion port in sequence-number order, with no gaps, even when wildcards make later posts match before earlier ones. A post that has not matched holds back the completions of every later post. The block releases at most one completion per cycle, and keeps ``cpl_valid`` high in back-to-back cycles while ``cpl_ready`` is high and the next completions have been written into the window.

``cpl_ready`` steers the completion output register in the same cycle. It is therefore the one input that is not registered at the boundary, and the completion-queue writer must drive it from a flip-flop.

A post is *outstanding* from the cycle in which it is accepted on the command port until its completion is accepted on the completion port. At most 128 posts are outstanding. While 128 are outstanding, ``cmd_ready`` is low. The window slot of a post is its sequence number modulo 128. A slot is written when its post matches and is released when its completion leaves. A slot can't be written again before it is released, because the post that would reuse it can't be accepted before then.

Pool and backpressure
---------------------

Unmatched posts and headers are stored in a pool of 2,048 entries. Each list that has been used since reset also holds one empty end entry, so the first post or header appended to a communicator's list of a bin takes two entries and every later one takes one. An entry that is removed by a match is freed. Lists are not shortened to release their end entries, so after reset ``POOL_STATUS.free`` reads 2,048 and falls by two at the first miss of each list. ``free`` counts the entries that are not allocated to a list. A reservation is not subtracted, so ``free`` falls only when an entry is written and rises when one is freed.

Lists are kept per bin, and several communicators can share a bin. The bin of a communicator is

.. code-block:: text

   bin = comm[5:0] ^ comm[11:6] ^ {2'b00, comm[15:12]}

There are 64 bins, each with one PRQ and one UMQ, so at most 128 end entries exist.

Entries are given out in bank order. Counting from reset, the *n*-th entry taken comes from bank *n* mod 8, skipping a bank that has no free entry, and within a bank the lowest free row is used. Only timing depends on the bank.

Headers keep the last 192 free entries for posts, 128 for the posts that the window allows and 64 for PRQ end entries, except while the block lends them. It lends them while 128 posts are outstanding, while every post that the command port has accepted has already been searched, or while the post at the head of the command queue has been searched without a reservation and is still there. A header may then take any free entry but two for each accepted post that has not yet been searched, and it keeps none while that head post is there, because the posts behind it can't be searched before it leaves. A post may take any free entry. Free entries here are those that no operation in progress has reserved, which can be fewer than ``POOL_STATUS.free``.

- A header or a post that would need entries beyond these limits is still searched. If it matches, it completes normally and frees the stored entry that it matched. If it matches nothing, the block changes nothing and keeps it at the head of its queue, and operations behind it wait. A waiting header is searched again after the next post is appended to a PRQ, the next entry is freed, the next reservation is returned or the next post starts to wait, and a waiting post after the next header is appended to a UMQ, the next entry is freed or the next reservation is returned. An event that happens while the search runs counts, so nothing waits for an event that has already passed. ``POOL_STATUS.header_wait`` and ``POOL_STATUS.post_wait`` are high while a header or a post waits in this way.
- A header and a post that match each other while both wait at the heads of their queues complete together, with no entry taken. Whichever is searched second finds the other: a search that finds no match in its list also tries the operation that waits at the head of the other queue in the same bin, and that operation counts as younger than every stored entry of the bin.
- The header ingress holds at most four headers, counting the header in its input register and a header that waits at the head of the queue. Once it holds four, ``hdr_ready`` stays low. No header is dropped.
- The command queue works in the same way, and the two queues never block each other. They share the engines, so while every engine is busy the next operation of either queue waits for one, and dispatch alternates between the heads when both can go.

The only state in which nothing can move is pool exhaustion: every operation at a queue head needs more free entries than there are, and matches nothing that is stored or that waits at the other head. A header at the head then stays there, and ``header_wait`` is high. A post that reaches the head of the command queue and matches a stored header completes and frees that header's entry, which restarts the waiting header. While fewer than 128 posts are outstanding, a host can therefore end the state by posting receives that match stored messages (a wildcard receive matches the oldest one of its communicator). With 128 outstanding and the oldest of them unmatched, no completion can leave, so ``cmd_ready`` stays low, no receive can be posted, and only a reset ends the state. A post that reaches the head, needs an entry and matches nothing waits there with ``post_wait`` high, and the posts behind it wait in posting order. Once no engine is busy and either both wait bits are high or 128 posts are outstanding behind an unmatched oldest post, no port can accept anything that ends the state, and the block stays in it until it is reset. The watchdog's header-queue monitor reports it, the command-queue monitor as well while a post waits, and the retire monitor as well while a post is outstanding.

Each interface registers its ready. The sender sees a fall of ready one cycle after the block decides to stop, so one more transfer can arrive after that decision, and the input register holds it (see UCIe, Module 13, Backpressure, section 6).

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A header and a post of one bin
     - Order free. Completions as for any interleaving (see the matching rules).
   * - Two operations on one bin
     - Serialized in the order in which they leave their queues. The second sees every write of the first.
   * - Two headers, or two posts, of one bin
     - Served in port order.
   * - Two engines on one bank
     - Order free. Only timing changes.
   * - A free and an allocation in one bank in one cycle
     - The allocation takes a row that was free before the cycle. The freed row can be given out from the next cycle.
   * - A completion write and a release of one window slot
     - Can't happen, because the slot's next post can't be accepted before the release.
   * - A full pool
     - Headers and posts wait at their queue heads as stated above. Nothing is dropped.
   * - A full window
     - ``cmd_ready`` low until a completion leaves. Headers go on.
   * - Register write and a counter event in one cycle
     - A counter can't be written.
   * - Watchdog fire and a clear of ``IRQ_STATUS`` in one cycle
     - The fire wins and the bit stays set. ``WATCHDOG_SOURCE`` then holds only the bits of the monitors that fired in that cycle.

Register port
-------------

The requester raises ``reg_req`` together with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four steady until it samples ``reg_ack`` high. ``reg_ack`` is high for exactly one cycle. The requester must then drop ``reg_req`` for at least one cycle before its next request. ``reg_rdata`` is valid in the cycle in which ``reg_ack`` is high and is zero in every other cycle. A write takes effect by the cycle in which ``reg_ack`` is high. ``reg_ack`` comes within 4 cycles of a request. A read of ``HEADER_COUNT``, ``POST_COUNT``, ``COMPLETION_COUNT`` or ``WINDOW_STATUS`` counts the port transfers up to the third edge before the edge at which ``reg_ack`` rises, and none after it.

Addresses are byte addresses of 32-bit registers, and ``reg_addr[1:0]`` is ignored. An address that is not listed reads zero, ignores writes, and is acknowledged. Bits that the table does not name read zero and ignore writes. Counters are 32 bits wide and wrap.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x544D_01nn
     - [31:16] 0x544D, [15:8] version 1, [7:0] ``NUM_ENGINES``
   * - 0x004
     - ``WATCHDOG_LIMIT``
     - RW
     - 0
     - [15:0] cycles without progress before a monitor fires, 0 turns the watchdog off
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] watchdog fired. Writing 1 clears it.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] watchdog interrupt enable
   * - 0x010
     - ``WATCHDOG_SOURCE``
     - RO
     - 0
     - [5:0] engine *e* fired, [8] header queue head fired, [9] command queue head fired, [10] retire head fired. Cleared together with ``IRQ_STATUS[0]``.
   * - 0x014
     - ``POOL_STATUS``
     - RO
     - 0x0000_0800
     - [11:0] ``free``, free pool entries (0 to 2,048), [16] ``header_wait``, [17] ``post_wait``
   * - 0x018
     - ``WINDOW_STATUS``
     - RO
     - 0
     - [7:0] outstanding posts (0 to 128), [8] window full
   * - 0x01C
     - ``ENGINE_STATUS``
     - RO
     - 0
     - [5:0] engine *e* busy
   * - 0x020
     - ``HEADER_COUNT``
     - RO
     - 0
     - Headers accepted on the header port
   * - 0x024
     - ``POST_COUNT``
     - RO
     - 0
     - Posts accepted on the command port
   * - 0x028
     - ``MATCH_COUNT``
     - RO
     - 0
     - Matches (completions written into the window)
   * - 0x02C
     - ``COMPLETION_COUNT``
     - RO
     - 0
     - Completions accepted on the completion port
   * - 0x030
     - ``UNEXPECTED_COUNT``
     - RO
     - 0
     - Headers appended to a UMQ
   * - 0x034
     - ``SCRATCH``
     - RW
     - 0
     - Free for software

``reg_irq`` is ``IRQ_STATUS[0] & IRQ_ENABLE[0]``, driven from a flip-flop.

Watchdog
--------

The watchdog has one monitor for each engine, for the head of each input queue, and for the retire head. A monitor waits while its unit has work, and sees progress when that work moves on.

.. list-table::
   :header-rows: 1

   * - Monitor
     - Waiting while
     - Progress when
   * - Engine *e*
     - The engine is busy
     - The engine finishes an operation
   * - Header queue head
     - The header queue is not empty
     - A header leaves the queue
   * - Command queue head
     - The command queue is not empty
     - A post leaves the queue
   * - Retire head
     - At least one post is outstanding
     - A completion is accepted on the completion port

With ``WATCHDOG_LIMIT`` set to *L* > 0, a monitor fires once it has waited *L* consecutive cycles without progress. It then sets its bit in ``WATCHDOG_SOURCE`` and ``IRQ_STATUS[0]``. A wait starts at the edge that gives the unit its work (for the retire head, the edge that accepts a post while none is outstanding), and the fire is seen at the register port, and on ``reg_irq`` while ``IRQ_ENABLE[0]`` is set, within *L* + 4 cycles of that edge. A monitor fires once per wait, and counts again after progress or after its wait ends. While ``WATCHDOG_LIMIT`` is 0, every monitor's count is held at zero, so a wait that began earlier is counted only from the cycle in which a non-zero limit takes effect. A limit of 0 also re-arms a monitor that has fired, which then fires again in the same wait once a non-zero limit has taken effect and *L* more cycles pass. An unmatched post fires the retire monitor, which is the intended report of a post that waits for a message that never comes. A header or a post that waits at the head of its queue for free entries fires that queue's monitor, since it does not leave the queue, and ``POOL_STATUS`` tells which is waiting.

Reset
-----

There is one clock and one reset, so a reset always resets the whole block. After reset every list is empty, every pool entry is free, the window is empty, the next sequence number is 0, and every register and counter holds its reset value. Macro contents are not reset, and the block never reads a macro word that it has not written since reset.

``rst_n`` must be held low for at least 4 consecutive rising edges of ``clk``. This covers the two register stages of the reset tree, so that every unit is in reset in the same cycle, and the two cycles in which the ingress and retire handshakes clear their input and output registers.

.. list-table::
   :header-rows: 1

   * - Edge
     - What you see
   * - *k*, the first edge with ``rst_n`` low
     - A transfer that completes on this edge is taken by logic that is still running, and the reset then discards it. A register write acknowledged on this edge is lost.
   * - From *k* on
     - ``hdr_ready``, ``cmd_ready``, ``cpl_valid``, ``reg_ack`` and ``reg_irq`` are low in every cycle after edge *k*. ``reg_rdata`` is zero.
   * - *m*, the first edge with ``rst_n`` high again
     - The reset tree releases the units over the next two edges.
   * - From *m* + 4 on
     - ``hdr_ready`` and ``cmd_ready`` rise at edge *m* + 4 at the latest. A register request that is held through the reset or raised before edge *m* + 3 is acknowledged at edge *m* + 4.

No port accepts a transfer while the logic behind it is in reset. A requester may hold a request or a valid through the reset. It is then served once the block leaves reset, as a new request.

Figures
-------

The block holds these figures when it is not contended. An engine walks one list entry per hop, and a hop, from one read request of an engine to its next, takes 5 cycles at every bank with four engines and at most 8. With one engine active, the time from accepting a post to offering its completion grows by exactly one hop for each further UMQ entry that the post walks past. With four engines the block sustains one match every 5 cycles or better when traffic is spread evenly over at least 16 communicators in different bins, used in rotation, and each match lies within the first two entries of its list.

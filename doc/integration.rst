Integration
===========

``enamel_tmu`` is placed as one hard block for each network port of the NIC. The receive packet parser sits on its north edge, and the host command engine and the completion-queue writer on its south edge. The register port faces west and the scan ports east. The two instances have no connection to each other, and each has its neighbours, clock net and reset. :doc:`interface` gives the protocol at the ports, and this page gives what the chip must provide around the block.

Port budgets
------------

Every port is synchronous to ``clk``. The budgets below are the specification's. Each is the part of the 1.111 ns cycle that the block leaves to the outside, counted from the mean arrival of the clock at the block's registers, and the minimum delay is 0 on all ports. Each port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Neighbour
     - Input and output delay
   * - ``hdr_*``
     - North
     - Receive packet parser
     - 445 ps
   * - ``cmd_*``
     - South
     - Host command engine
     - 500 ps
   * - ``cpl_*``
     - South
     - Completion-queue writer
     - 500 ps
   * - ``rst_n``
     - South
     - Chip reset
     - 500 ps
   * - ``reg_*``
     - West
     - Register bus
     - 610 ps
   * - ``scan_*``
     - East
     - Test controller
     - 40% of the period
   * - Every port in ``scan_shift``
     -
     -
     - 40% of 10 ns

What each neighbour must do
---------------------------

Receive packet parser
   Drive ``hdr_valid`` and ``hdr_data`` from flip-flops and hold both steady from the raise of valid until the transfer. ``hdr_ready`` comes from a flip-flop in the block. The parser must be able to wait with ``hdr_ready`` low for as long as the block needs, because headers wait for pool entries or for the queue head and are never dropped. At pool exhaustion (below) ``hdr_ready`` stays low until a post frees an entry or the block is reset.

Host command engine
   Drive ``cmd_valid`` and ``cmd_data`` from flip-flops under the same rules. ``cmd_ready`` also stays low while 128 posts are outstanding, so the host must never make the draining of completions wait for a post to be accepted.

Completion-queue writer
   Drive ``cpl_ready`` from a flip-flop. It is the one input that the block uses before a register, to steer its completion output register in the same cycle, and the block's side of that path has 576 ps at SS. ``cpl_valid`` and ``cpl_data`` come from flip-flops. Holding ``cpl_ready`` low stops completions, fills the window and then stops posts, while headers go on.

Register bus
   Follow the request and acknowledge rules of :doc:`interface`. ``reg_ack``, ``reg_rdata`` and ``reg_irq`` come from flip-flops. ``reg_irq`` is a level and goes to the chip's interrupt controller.

Test controller
   Hold ``scan_en`` low in functional operation. In test, raise ``scan_en`` to shift, clock ``clk`` at 10 ns, and connect ``scan_in[15:0]`` and ``scan_out[15:0]`` to the chip's chains or tester channels.

No port has a combinational path to another port, so you can connect neighbours without checking for loops through the block.

Pool exhaustion
---------------

From release 1.2 the block stalls on the pool only when it is exhausted, and the software team must know how to read and end that state. Unexpected messages take pool entries until their receives are posted, and the block lends the entries kept for posts to headers while the window is full or while every accepted post has been searched. A header or a post that needs entries that are not free is still searched, and it completes if it matches. Otherwise it waits at the head of its queue, and ``POOL_STATUS`` shows ``header_wait`` (bit 16) or ``post_wait`` (bit 17). Bit 17 reads zero in releases 1.0 and 1.1, so software written for them reads the register unchanged.

Exhaustion looks like this at the register port:

- ``POOL_STATUS.free`` is 0 or 1 and ``header_wait`` is high,
- ``WATCHDOG_SOURCE`` bit 8 (header queue head) fires once the watchdog limit passes, and ``hdr_ready`` stays low once four headers are queued,
- ``UNEXPECTED_COUNT`` has stopped rising.

While ``post_wait`` and ``WINDOW_STATUS[8]`` are low, you end it by posting receives that match stored messages. Each one that completes frees an entry and restarts the waiting header. A wildcard receive on a communicator matches its oldest stored message, which is the usual way for a runtime to drain unexpected messages that it can't place.

A receive that matches nothing waits at the head of the command queue, with ``post_wait`` high, whenever headers have taken the entries that it needs before it is accepted, and the posts behind it wait in posting order. While no post is queued, headers may take every free entry, so a read of ``free`` can't rule this out.

Two forms of the state can't be ended at the ports:

- both wait bits high and ``ENGINE_STATUS`` zero, where ``WATCHDOG_SOURCE`` bit 9 (command queue head) fires as well;
- ``WINDOW_STATUS[8]`` high and ``ENGINE_STATUS`` zero with the oldest post unmatched, so that no completion leaves: ``cmd_ready`` stays low, no receive can be posted, and ``WATCHDOG_SOURCE`` bit 10 (retire head) fires as well.

The block must then be reset, which drops every stored message and outstanding post.

Clock
-----

The block has one clock, ``clk``, on a pin near the centre of the south edge. It runs at 900 MHz in functional mode and at 100 MHz for scan shift, on the same pin. There is no clock crossing inside, and a neighbour on another clock must synchronize on its side. The block's clock tree starts at the ``clk`` pin. Its insertion delay is in the Liberty model of the hand-off, and the port budgets count from the mean arrival at the block's registers, so chip timing with that model sees the budgets above. Balance the neighbours' port registers to that arrival.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. The block has no reset synchronizer, so the chip must deliver ``rst_n`` already synchronized, within the 500 ps budget. Hold it low for at least the minimum length of :doc:`interface`. A reset always resets the whole block, because the block has one clock domain.

Reset the block together with its neighbours. A transfer that completes on the first edge with ``rst_n`` low is discarded, and so are the headers and posts that the block holds. A neighbour that is not reset with the block must treat those as lost. The completions of posts accepted before the reset never appear. A neighbour may hold its valid or its request through the reset, and the block then serves it as a new transfer once its ready returns.

Scan
----

Every flip-flop of the block is on one of 16 chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``. The chains are stitched by location and, from release 1.1 on, ordered again inside each chain once the clock tree is built, so that fewer links pass between two clock leaves and need hold delay. Release 1.1's chains run through their flip-flops in another order than release 1.0's, and most begin or end at another flip-flop; their ports, their lengths (656 flip-flops on chains 0 to 5 and 655 on chains 6 to 15), their polarity and the membership of every chain are those of release 1.0. Patterns written for release 1.0's chain order do not apply to release 1.1: take the order from the chain list and the netlist of the same release. The chains invert at each flip-flop, because the ASAP7 scan flip-flop has only a QN output. ``scan_en`` opens the block's clock gates during shift. The macros are not on the chains and have no test logic, so scan does not test their contents.

The chain list ``doc/scan_chains.csv`` gives, for each chain, its ``scan_in`` and ``scan_out`` port, its length in flip-flops, its polarity from ``scan_in`` to ``scan_out`` and its first and last flip-flop by instance name. ``make scan_list`` writes it from the final netlist of the signed-off database, tracing each chain through the hold buffers that the flow put on it, none of which inverts. The committed list was written from the final netlist of release 1.1 (run ``release-1.1``). Chains 0 to 5 hold 656 flip-flops and do not invert, and chains 6 to 15 hold 655 and invert. ``make scan_flush`` and ``make scan_flush_final`` shift a random pattern through every chain and fail if a chain's length, polarity or end flip-flops differ from the list.

Power
-----

The block's supply pins are the M9 straps of its VDD and VSS mesh. Connect the chip's grid to every strap. The block routes signals on M1 to M7 and its grid on M8 and M9. Route no chip signals over the block.

The block's static IR budget is 3% of 0.63 V (18.9 mV) on each rail, counted from its M9 pins. The drop of the chip's grid to those pins adds to it, and the chip's share of its IR limit must leave room for the block's. The specification assumes 3 mW for each 256x64 macro and 1 mW for each other macro, 52 mW in all. The full sign-off run of release 1.1 (run ``release-1.1``), with the activity of the workload run at SS, gave 128.2 mW in all and a static drop of 2.05% (12.9 mV) on VSS and 2.79% (17.6 mV) on VDD, worst at the bin table ``u_bin_a``. Sign-off gives each macro the power of its typical-only Liberty at the workload's activity (56.0 mW for the 20 macros) plus the specification's figure (52.0 mW), so the macros take 108.0 mW. The two may count the same power twice, which makes the drop pessimistic, and every figure that includes the macros is an estimate.

The hand-off holds ``reports/enamel_tmu_ir.rpt``, which ``make views`` writes from the IR and power results of the full sign-off run and refuses to write unless that run passed on the same database. It gives, at SS, the worst static drop on VDD and on VSS with its place, the power of each macro class and of the logic, and the total. ``runs/ir_drop.png`` (``make ir_map``) maps the drop of both rails over the die. Take the report's worst drop, 17.6 mV on VDD at ``u_bin_a``, when you set the chip grid's share of the IR limit.

Hand-off views
--------------

``make views`` builds the hand-off views into ``build/views/`` from the signed-off ECO database, with the timing and IR reports in ``build/views/reports/``, and ``make views_check`` holds every port of the database to the LEF and to both Liberty models, the pin list to the LEF and the hand-off SDC to the sign-off constraints. The views below were built from the database of release 1.1 (run ``release-1.1``), which printed SIGNOFF PASS in its full and its release sign-off runs, and ``make views_check`` passes on them (507 ports in the LEF and both models; ``views_check_fails`` fails on a LEF without ``reg_irq``, on a moved pin and on a changed budget, as it must). Release 1.1 has the pins, ports and interface of release 1.0, and its pin list is release 1.0's unchanged. The 64 inputs that the design leaves unread (``cmd_data[127:98]``, ``hdr_data[127:96]``, ``reg_addr[1:0]``) have no arc in the models.

.. list-table::
   :header-rows: 1

   * - View
     - Use at the chip level
     - Status
   * - GDS
     - Layout for chip assembly
     - Built from ``release-1.1``
   * - LEF
     - Abstract with pins, obstructions and supply straps, for placement against both neighbours
     - Built from ``release-1.1``, 507 pins (2 supply), 9 blocked metal layers
   * - Liberty
     - Timing model at SS and FF, for chip timing. Its figures rest on typical-only macro views and are estimates.
     - Built from ``release-1.1``, 701 timing arc sets at each corner
   * - Netlist
     - Scan-inserted gate-level netlist, for chip simulation, equivalence and test
     - Built from ``release-1.1``, fill, decap and tap cells left out
   * - SPEF
     - Parasitics of the block, for flat chip timing
     - Built from ``release-1.1``, 62,738 nets at each corner
   * - SDC
     - Constraints of the block in ``func`` and ``scan_shift``, standalone
     - Generated from ``constraints/`` and ``release-1.1``, read back by ``make views_check``
   * - Timing report
     - Setup and hold at SS, TT and FF in both modes, the ten worst paths, each interface against its budget, the insertion delay at the port registers and the per-bank table
     - Written from ``release-1.1`` and its sign-off run
   * - IR report
     - Worst static drop on each rail with its place, and the power of each macro class and of the logic
     - Written from ``release-1.1``'s sign-off run

The LEF gives every pin's layer and position. The pin edges do not change after RTL freeze.

The Liberty models are written at one corner in each session, because a session with both corners loaded gives the fast model the slow clock-to-output and would hide hold misses at the chip level. They are written from a copy of the functional SDC without a driving cell on ``clk``, since the chip drives the clock from its own tree. The models leave out the 5% on-chip variation and the macro derates, which chip timing must apply. The kit has one set of extraction rules, so both SPEF files carry the same RC and differ from the slow and fast corners only in their cells. ``make views`` generates the hand-off SDC of each mode (``enamel_tmu.sdc`` for ``func`` and ``enamel_tmu_scan_shift.sdc`` for ``scan_shift``) from ``constraints/`` and the signed database, and you can read either file in any SDC reader without the sign-off installation, an environment variable or a path outside the file. The port budgets count from one register clock pin of the hand-off netlist, ``g_engine[0].u_engine.request[33]$_DFF_P_/CLK``, whose clock arrival lies within 0.09 ps of the mean arrival over the 10,486 registers at SS, TT and FF, and the comment above the budgets gives its offset at each corner. Read the file with the hand-off netlist and SPEF, because the reference takes its latency from the block's own clock tree, which the file marks as propagated. In ``func`` the file holds ``scan_en`` at 0 by case analysis. ``make views_check`` reads each file back in OpenSTA at SS and FF and holds the worst setup and hold slack of every interface to within 1 ps of ``constraints/`` on the same netlist and SPEF. On the views of release 1.1 the largest difference was 0.38 ps (hold of the south inputs at FF). The timing report's first line, like the IR report's, says which of its figures rest on the macros' typical-only views and are estimates.

The block's worst hold slack in ``func`` is +5.0 ps at FF (``u_cmd_in.entry[111]$_DFF_P_`` to ``u_cmd_in.head[111]$_DFFE_PP_``) and +23.2 ps at SS. Chip timing that reads the block's netlist and SPEF flat, with the chip's own clock arrival and slew at ``clk``, can read hold inside the block a few picoseconds worse than the block's own sign-off. Run hold at FF flat over the block's registers, not only at its ports, and keep that margin in the chip's clock tree at ``clk``.

Pin lists
---------

The tables below give the pins of each neighbour as they lie in the signed-off database, and ``doc/enamel_tmu_pins.csv`` lists every pin shape of the block with its direction, edge, layer, centre and size. Coordinates are in microns from the block's south-west corner, x before y, and the first and last centres of a bus are those of bit 0 and of its highest bit. Each pin sits on the routing track nearest to an even spread over its stretch of the edge, so the pitch within a bus is not constant and the tables give its range. The supply straps lie over the block rather than on an edge, and the list gives them the edge ``none``.

``make pin_list`` writes the list and these tables from the signed-off database. ``make views_check`` holds the list to the LEF of the hand-off, and fails unless every pin is in both, on the same layer, with its centre within 1 nm.

.. Generated by scripts/pin_table.py from the signed-off database of run release-1.1. Do not edit down to the end marker, run make pin_list instead.

.. list-table:: Receive packet parser, north edge
   :header-rows: 1

   * - Port
     - Edge
     - Layer
     - First centre (um)
     - Last centre (um)
     - Pitch (um)
     - Pin size (um)
     - Bit order
   * - ``hdr_valid``
     - North
     - M7
     - 130.704, 84.160
     -
     -
     - 0.032 x 0.256
     -
   * - ``hdr_data[127:0]``
     - North
     - M7
     - 131.280, 84.160
     - 208.336, 84.160
     - 0.576 to 0.640, mean 0.607
     - 0.032 x 0.256
     - bit 0 west, rising eastward
   * - ``hdr_ready``
     - North
     - M7
     - 208.976, 84.160
     -
     -
     - 0.032 x 0.256
     -

.. list-table:: Host command engine and completion-queue writer, south edge
   :header-rows: 1

   * - Port
     - Edge
     - Layer
     - First centre (um)
     - Last centre (um)
     - Pitch (um)
     - Pin size (um)
     - Bit order
   * - ``cmd_valid``
     - South
     - M7
     - 113.424, 0.128
     -
     -
     - 0.032 x 0.256
     -
   * - ``cmd_data[127:0]``
     - South
     - M7
     - 113.872, 0.128
     - 167.184, 0.128
     - 0.384 to 0.448, mean 0.420
     - 0.032 x 0.256
     - bit 0 west, rising eastward
   * - ``cmd_ready``
     - South
     - M7
     - 167.632, 0.128
     -
     -
     - 0.032 x 0.256
     -
   * - ``cpl_valid``
     - South
     - M7
     - 172.048, 0.128
     -
     -
     - 0.032 x 0.256
     -
   * - ``cpl_data[127:0]``
     - South
     - M7
     - 172.432, 0.128
     - 225.808, 0.128
     - 0.384 to 0.448, mean 0.420
     - 0.032 x 0.256
     - bit 0 west, rising eastward
   * - ``cpl_ready``
     - South
     - M7
     - 226.256, 0.128
     -
     -
     - 0.032 x 0.256
     -

.. list-table:: Clock, reset, register bus, test and supply
   :header-rows: 1

   * - Port
     - Edge
     - Layer
     - First centre (um)
     - Last centre (um)
     - Pitch (um)
     - Pin size (um)
     - Bit order
   * - ``clk``
     - South
     - M7
     - 168.848, 0.128
     -
     -
     - 0.032 x 0.256
     -
   * - ``rst_n``
     - South
     - M7
     - 170.832, 0.128
     -
     -
     - 0.032 x 0.256
     -
   * - ``reg_req``
     - West
     - M4
     - 0.096, 2.220
     -
     -
     - 0.192 x 0.024
     -
   * - ``reg_we``
     - West
     - M6
     - 0.128, 2.704
     -
     -
     - 0.256 x 0.032
     -
   * - ``reg_addr[11:0]``
     - West
     - M4 on even bits, M6 on odd bits
     - 0.096, 3.180
     - 0.128, 8.464
     - 0.476 to 0.484, mean 0.480
     - 0.192 x 0.024 on M4, 0.256 x 0.032 on M6
     - bit 0 south, rising northward
   * - ``reg_wdata[31:0]``
     - West
     - M4 on even bits, M6 on odd bits
     - 0.096, 8.940
     - 0.128, 23.760
     - 0.428 to 0.532, mean 0.478
     - 0.192 x 0.024 on M4, 0.256 x 0.032 on M6
     - bit 0 south, rising northward
   * - ``reg_ack``
     - West
     - M4
     - 0.096, 24.252
     -
     -
     - 0.192 x 0.024
     -
   * - ``reg_rdata[31:0]``
     - West
     - M6 on even bits, M4 on odd bits
     - 0.128, 24.720
     - 0.096, 39.564
     - 0.444 to 0.516, mean 0.479
     - 0.192 x 0.024 on M4, 0.256 x 0.032 on M6
     - bit 0 south, rising northward
   * - ``reg_irq``
     - West
     - M6
     - 0.128, 40.080
     -
     -
     - 0.256 x 0.032
     -
   * - ``scan_en``
     - East
     - M4
     - 339.564, 2.604
     -
     -
     - 0.192 x 0.024
     -
   * - ``scan_in[15:0]``
     - East
     - M6 on even bits, M4 on odd bits
     - 339.532, 3.728
     - 339.564, 21.132
     - 1.124 to 1.212, mean 1.160
     - 0.192 x 0.024 on M4, 0.256 x 0.032 on M6
     - bit 0 south, rising northward
   * - ``scan_out[15:0]``
     - East
     - M6 on even bits, M4 on odd bits
     - 339.532, 22.288
     - 339.564, 39.708
     - 1.116 to 1.196, mean 1.161
     - 0.192 x 0.024 on M4, 0.256 x 0.032 on M6
     - bit 0 south, rising northward
   * - ``VSS``
     - Over the block
     - M9
     - 4.036, 42.390
     - 324.036, 42.390
     - 20.000
     - 1.600 x 83.718
     - 17 straps
   * - ``VDD``
     - Over the block
     - M9
     - 7.636, 42.390
     - 327.636, 42.390
     - 20.000
     - 1.600 x 83.718
     - 17 straps

.. End of the tables generated by scripts/pin_table.py

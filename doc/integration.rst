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
   Drive ``hdr_valid`` and ``hdr_data`` from flip-flops and hold both steady from the raise of valid until the transfer. ``hdr_ready`` comes from a flip-flop in the block. The parser must be able to wait with ``hdr_ready`` low for as long as the block needs, because headers wait for pool entries or for the queue head and are never dropped. In the one stall that :doc:`interface` describes, ``hdr_ready`` stays low until the block is reset.

Host command engine
   Drive ``cmd_valid`` and ``cmd_data`` from flip-flops under the same rules. ``cmd_ready`` also stays low while 128 posts are outstanding, so the host must never make the draining of completions wait for a post to be accepted.

Completion-queue writer
   Drive ``cpl_ready`` from a flip-flop. It is the one input that the block uses before a register, to steer its completion output register in the same cycle, and the block's side of that path has 576 ps at SS. ``cpl_valid`` and ``cpl_data`` come from flip-flops. Holding ``cpl_ready`` low stops completions, fills the window and then stops posts, while headers go on.

Register bus
   Follow the request and acknowledge rules of :doc:`interface`. ``reg_ack``, ``reg_rdata`` and ``reg_irq`` come from flip-flops. ``reg_irq`` is a level and goes to the chip's interrupt controller.

Test controller
   Hold ``scan_en`` low in functional operation. In test, raise ``scan_en`` to shift, clock ``clk`` at 10 ns, and connect ``scan_in[15:0]`` and ``scan_out[15:0]`` to the chip's chains or tester channels.

No port has a combinational path to another port, so you can connect neighbours without checking for loops through the block.

Clock
-----

The block has one clock, ``clk``, on a pin at the centre of the south edge. It runs at 900 MHz in functional mode and at 100 MHz for scan shift, on the same pin. There is no clock crossing inside, and a neighbour on another clock must synchronize on its side. The block's clock tree starts at the ``clk`` pin. Its insertion delay is in the Liberty model of the hand-off, and the port budgets count from the mean arrival at the block's registers, so chip timing with that model sees the budgets above. Balance the neighbours' port registers to that arrival.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. The block has no reset synchronizer, so the chip must deliver ``rst_n`` already synchronized, within the 500 ps budget. Hold it low for at least the minimum length of :doc:`interface`. A reset always resets the whole block, because the block has one clock domain.

Reset the block together with its neighbours. A transfer that completes on the first edge with ``rst_n`` low is discarded, and so are the headers and posts that the block holds. A neighbour that is not reset with the block must treat those as lost. The completions of posts accepted before the reset never appear. A neighbour may hold its valid or its request through the reset, and the block then serves it as a new transfer once its ready returns.

Scan
----

Every flip-flop of the block is on one of 16 chains, stitched by location, from ``scan_in[15:0]`` to ``scan_out[15:0]``. The chains invert at each flip-flop, because the ASAP7 scan flip-flop has only a QN output. The scan-inserted netlist of the hand-off defines the chains, their lengths and so their polarity. ``scan_en`` opens the block's clock gates during shift. The macros are not on the chains and have no test logic, so scan does not test their contents.

Power
-----

The block's supply pins are the M9 straps of its VDD and VSS mesh. Connect the chip's grid to every strap. The block routes signals on M1 to M7 and its grid on M8 and M9. Route no chip signals over the block.

The block's static IR budget is 3% of 0.63 V (18.9 mV) on each rail, counted from its M9 pins. The drop of the chip's grid to those pins adds to it, and the chip's share of its IR limit must leave room for the block's. The specification assumes 3 mW for each 256x64 macro and 1 mW for each other macro, 52 mW in all. The full sign-off run of ``route-11``, with the activity of the workload run at SS, gave 128.2 mW in all, 108.0 mW of it in the macros from their typical-only Liberty, and a static drop of 2.05% (12.9 mV) on VSS and 2.79% (17.6 mV) on VDD, worst at the bin table ``u_bin_a``. Every figure that includes the macros is an estimate.

Hand-off views
--------------

``make views`` builds the hand-off views into ``build/views/`` from the signed-off ECO database, and ``make views_check`` holds every port of the database to the LEF and to both Liberty models. The views below were built from the database of run ``route-11``, which printed SIGNOFF PASS, and ``make views_check`` passes on them (507 ports in the LEF and both models; ``views_check_fails`` fails on a LEF without ``reg_irq``, as it must). The 64 inputs that the design leaves unread (``cmd_data[127:98]``, ``hdr_data[127:96]``, ``reg_addr[1:0]``) have no arc in the models.

.. list-table::
   :header-rows: 1

   * - View
     - Use at the chip level
     - Status
   * - GDS
     - Layout for chip assembly
     - Built from ``route-11``
   * - LEF
     - Abstract with pins, obstructions and supply straps, for placement against both neighbours
     - Built from ``route-11``, 507 pins (2 supply), 9 blocked metal layers
   * - Liberty
     - Timing model at SS and FF, for chip timing. Its figures rest on typical-only macro views and are estimates.
     - Built from ``route-11``, 701 timing arc sets at each corner
   * - Netlist
     - Scan-inserted gate-level netlist, for chip simulation, equivalence and test
     - Built from ``route-11``, fill, decap and tap cells left out
   * - SPEF
     - Parasitics of the block, for flat chip timing
     - Built from ``route-11``, 65,784 nets at each corner
   * - SDC
     - Constraints of the block in ``func`` and ``scan_shift``
     - Copied from ``constraints/``

The LEF gives every pin's layer and position. The pin edges do not change after RTL freeze.

The Liberty models are written at one corner in each session, because a session with both corners loaded gives the fast model the slow clock-to-output and would hide hold misses at the chip level. They are written from a copy of the functional SDC without a driving cell on ``clk``, since the chip drives the clock from its own tree. The models leave out the 5% on-chip variation and the macro derates, which chip timing must apply. The kit has one set of extraction rules, so both SPEF files carry the same RC and differ from the slow and fast corners only in their cells. The handed-off SDC counts the port budgets from the mean clock arrival at the block's registers through a procedure of the sign-off installation, so a chip flow without it must replace those lines with the latency that the Liberty model gives.

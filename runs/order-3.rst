order-3: each clock leaf whole to one chain, at twice order-2's charge
======================================================================

The run is ``make grt`` with ``TMU_SCAN_ORDER=1 TMU_SCAN_ORDER_MEMBERSHIP=leaf TMU_SCAN_ORDER_WEIGHT=20``, in a clone of commit a3ea653 whose build folder started from release 1.0's placed database and scan stage, on 8 threads pinned to cores 1 to 6, beside ``order-1``'s detailed route. The clock tree stage ended at 23:29 and global routing at 23:57. It was judged at global routing and not routed further.

Why
---

``order-2`` left 1,112 hold cells on the links, 112 over the target. The step's estimate, within 0.1% of the repair there, put 877 buffers on the links at a charge of 20 um per buffer, and flattened beyond it (823 at 30). This run tests whether the links' target can be met at all with this tree, and at what wire and routing demand.

.. code-block:: text

   Scan order: ordered: wire 33211 um, 1766 links between clock leaves, 786 predicted short of 10 ps, 877 predicted hold buffers

Results at global routing
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - order-1
     - order-2
     - order-3
     - Target
   * - Hold repair cells
     - 7,509
     - 4,465
     - 3,430
     - 3,336
     - at most 2,000
   * - Hold cells on scan chain links (own, shared)
     - 6,046
     - 2,371
     - 1,112
     - 922 (748, 174)
     - at most 1,000
   * - Cell area, fill, taps and macros left aside
     - 9,391.4 um2
     - 9,078.9
     - 8,973.1
     - 8,982.0
     - at most 8,900 um2
   * - Scan chain wire
     - 22,145 um
     - 23,534 (+6.3%)
     - 30,535 (+37.9%)
     - 33,212 (+50.0%)
     - at most 24,360 um
   * - Clock tree stage: setup WNS at SS, hold WNS at SS and FF
     - -4.2, +16.7, +2.7 ps
     - -0.6, +19.2, +7.3
     - +0.3, +15.4, +1.3
     - +0.1, +20.9, +5.0
     -
   * - Global routing: overflow; setup WNS at SS; hold WNS at SS and FF
     - 0; +50.0; +19.5, +6.1 ps
     - 0; +37.2; +21.6, +10.0
     - 0; +50.0; +18.5, +10.0
     - 0; +37.5; +17.8, +10.0
     -
   * - Global route demand in the hotspot
     - 146,360 um
     - 143,775
     - 144,932
     - 150,012
     -
   * - Setup, slew and load repair cells
     - 6,556 (633.7 um2)
     - 6,545 (628.7)
     - 6,519 (627.5)
     - 6,629 (647.2)
     -

Links by class (own delay cells): inside one leaf 8,704 (1); two leaves under one gate cell 175 (3); under two gate cells 882 (372); one gated and one free 108 (124); two free leaves 601 (217).

Verdict
-------

The links met their target with 922 hold cells, 5% over the estimate. Nothing else improved on ``order-2``: 94 fewer hold cells were outweighed by 110 more setup, slew and load repair cells (19.7 um2 more) on the longer chain nets, so the cell area rose by 8.9 um2; the chain wire rose to half again release 1.0's; and the hotspot's route demand rose 2.5% above release 1.0's, where ``order-1`` and ``order-2`` had lowered it. The links' target and the wire limit are not met together by any order that the step found (``order-1``, table of estimates). This order was not routed in detail.

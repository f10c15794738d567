order-2: each clock leaf whole to one chain, aimed at 1,000 hold cells on the links
===================================================================================

The run is ``make grt`` with ``TMU_SCAN_ORDER=1 TMU_SCAN_ORDER_MEMBERSHIP=leaf TMU_SCAN_ORDER_WEIGHT=10``, in a clone of commit eaae06f whose build folder started from release 1.0's placed database and scan stage, on 8 threads pinned to cores 1 to 6 (``BACKEND_CPUS=1-6``), beside ``order-1``. The clock tree stage ended at 22:36 and global routing at 23:01. It was judged at global routing and not routed further.

Why
---

In ``order-1`` two thirds of the links that fell short ran between two leaves of one chain's band, and 852 of the 1,230 clock leaves lay on more than one chain as stitched: each chain's band is about 3 um tall and a leaf about 6. This run gives each leaf whole to the chain that held most of its flops, brings the chains back to their lengths at their boundaries (whole leaves while they fit, then the outermost flops of one more), and orders each chain with a charge of 10 um of wire per predicted hold buffer, the charge at which the step's own estimate came nearest 1,000 buffers (1,113) on the links; ``order-1`` had shown the estimate within 3% of the repair's count.

.. code-block:: text

   Scan order: clock leaves given whole to chains, serpentine wire 27653 um
   Scan order: ordered: wire 30535 um, 1966 links between clock leaves, 1002 predicted short of 10 ps, 1113 predicted hold buffers

Results at global routing
-------------------------

Measured on the global-routed database as ``order-1``'s were; release 1.0's figures at global routing equal its final ones but for one ECO cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - order-1
     - order-2
     - Target
   * - Hold repair cells
     - 7,509
     - 4,465
     - 3,430
     - at most 2,000
   * - Hold cells on scan chain links (own, shared)
     - 6,046 (4,888, 1,158)
     - 2,371 (1,881, 490)
     - 1,112 (892, 220)
     - at most 1,000
   * - Cell area, fill, taps and macros left aside
     - 9,391.4 um2
     - 9,078.9 um2
     - 8,973.1 um2
     - at most 8,900 um2
   * - Scan chain wire
     - 22,145 um
     - 23,534 um (+6.3%)
     - 30,535 um (+37.9%)
     - at most 24,360 um
   * - Clock tree stage: setup WNS at SS, hold WNS at SS and FF
     - -4.2, +16.7, +2.7 ps
     - -0.6, +19.2, +7.3 ps
     - +0.3, +15.4, +1.3 ps
     -
   * - Global routing: overflow; setup WNS at SS; hold WNS at SS and FF
     - 0; +50.0; +19.5, +6.1 ps
     - 0; +37.2; +21.6, +10.0 ps
     - 0; +50.0; +18.5, +10.0 ps
     -
   * - Global route demand in the hotspot
     - 146,360 um
     - 143,775 um
     - 144,932 um
     -
   * - Setup, slew and load repair cells
     - 6,556 (633.7 um2)
     - 6,545 (628.7)
     - 6,519 (627.5)
     -

Links by class (own delay cells): inside one leaf 8,504 (2); two leaves under one gate cell 176 (4); under two gate cells 1,073 (480); one gated and one free 130 (146); two free leaves 587 (230).

Verdict
-------

The links' hold cells came within 0.1% of the estimate and missed the target of 1,000 by 112. The chain wire missed its limit by 28 points, and the hold cells and the cell area missed theirs: the functional paths alone keep about 2,500 hold cells (``order-1``, ``make hold_floor``). Global routing met setup and hold with no overflow, and the hotspot's demand stayed below release 1.0's. With the wire limit missed, this order cannot replace release 1.0's by the job's rule, so it was not routed in detail; ``order-1`` was.

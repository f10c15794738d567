place-1: first placement at full size
=====================================

The run took the RTL at commit 1a7bc62, with four engines, from synthesis through floorplan, pins, taps, power grid and global placement, on a clean checkout with 8 threads. It took 22 minutes while other jobs shared the machine, and 15.5 minutes alone.

Synthesis and engine count
--------------------------

Synthesis gave 49,120 cells, of which 10,134 are scan flip-flops, 62 are clock gates and 20 are macros, with 7,419 um2 of standard cells. A synthesis that keeps every module gave these counts:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - Banks (8)
     - 25,640
     - 12,000
   * - Engines (4)
     - 9,080
     - 10,000
   * - Crossbar
     - 4,213
     - 12,000
   * - Header and command ingress
     - 1,372 and 1,675
     - 5,000
   * - Dispatch and bin tables
     - 1,978, 746 and 655
     - 2,500
   * - Allocator and retire
     - 965 and 2,657
     - 4,500
   * - Registers and watchdog
     - 2,571
     - 2,500

Four engines come nearest the planned 50,000 cells, so ``NUM_ENGINES`` stays at 4. Each further engine adds its own 2,270 cells and a quarter more of the crossbar, about 3,300 cells, so five engines would give about 52,400 (an estimate from the counts above, not a run). The banks are twice the plan, mostly the one-cycle free-map update and the 4:1 request mux of each bank, and the crossbar is a third of it.

Placement
---------

The outline is 338.04 x 83.95 um (aspect 4.03), at 50.0% starting utilization of the rows left after the macros and their 1,297 um2 of halos. The 315.52 um bank row fits with its halos. After placement and repair:

.. code-block:: text

   Timing: slow setup WNS -50.1 ps, TNS -120.3 ps, hold WNS -14.8 ps over SS and FF (ideal clocks)
   Timing: setup WNS meets the placement target of -55.0 ps
   u_regs -> u_regs                                  -50.1          3
   Cells: 52423 standard cells, 1436 SLVT (2.7%, cap 25%)

Before repair the worst path was -612 ps. Three paths were long in the RTL: the command queue head to the engine job register (23 stages), the allocator bank pointer to the engine's end-entry register, and the engine job to its request phase (35 stages). Repair hides them at the cost of about six minutes of the run, so they should be pipelined before RTL freeze. After repair the only miss is the 32-bit ``MATCH_COUNT`` incrementer in the register block, which synthesis maps to a ripple chain of half adders (about 16 ps a bit at SS).

Global placement is wirelength-driven, because the timing-driven mode stalled the resizer on the 10,000 loads of ``scan_en``. A fanout script buffers every net of over 200 loads by location first.

Checks
------

``check_setup``, ``check_placement``, ``check_power_grid`` on VDD and VSS and the name check of both SDC files are clean. ``signoff run --early`` on the placed database:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 6 s
   PASS  exceptions   3 of 3 items passed, 51 s
   PASS  constrained  19 of 19 items passed, 51 s
   PASS  sdc          20 of 20 items passed, 51 s

The floorplan check passes every item on the placed database, and fails as it must when the header pins are moved to the west edge (``FAIL pins hdr: 130 of 130 pins off the north edge``). Scan chains are reported as not stitched, because stitching follows placement.

Not checked in this run: the grid's DRC, its cut pitches and IR drop, clock tree, routing, and every check of the full sign-off.

place-4: timing-driven placement on the review R12 floorplan
============================================================

The run placed the RTL of commit 2bd3e0b with the regfiles at the east end of the south band (review item R12) and timing-driven global placement (``place-3`` gives the cause), by ``make place`` with 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-2`` (regfiles in the middle)
     - ``place-3`` (east, wirelength-driven)
     - ``place-4`` (east, timing-driven)
   * - Setup WNS at SS before repair
     - not recorded
     - -893.0 ps, 2,833 endpoints
     - -110.7 ps, 1,153 endpoints
   * - Setup WNS at SS after repair
     - -28.1 ps
     - -67.2 ps when stopped after 910 iterations
     - +0.1 ps in 16 s of repair
   * - Setup TNS at SS
     - -46.4 ps
     - not finished
     - 0.0 ps
   * - Hold WNS (ideal clocks)
     - -14.8 ps
     - not finished
     - -15.0 ps
   * - Placed cells, SLVT
     - 52,778, 2.4%
     - not finished
     - 51,954, 26 cells (0.1%)
   * - Outline
     - 338.04 x 83.95 um
     - 339.66 x 84.288 um
     - 339.66 x 84.288 um

.. code-block:: text

   Timing: slow setup WNS 0.1 ps, TNS 0.0 ps, hold WNS -15.0 ps over SS and FF (ideal clocks)
   Cells: 51954 standard cells, 26 SLVT (0.1%, cap 25%)
   PASS  placement    2 of 2 items passed, 5 s
   PASS  exceptions   3 of 3 items passed, 46 s
   PASS  constrained  19 of 19 items passed, 46 s
   PASS  sdc          20 of 20 items passed, 47 s

Global placement took 7 minutes, against about 3 without the timing mode. A global route of the identical database from the scratch run, with the layer adjustments of ``flow/route.tcl``, ended with no overflow after 7 extra iterations (M2 47%, M4 49%, M6 41%, M5 19% and M7 3% used). The picture ``runs/placed.png`` comes from this run.

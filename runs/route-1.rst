route-1: scan, clock tree and a first global route
==================================================

The run took the placed database of ``place-1`` (commit 1a7bc62) through scan stitching, the clock tree and timing repair at SS and FF, and a global route, with the back-end scripts of ``flow/backend.mk`` on 6 threads. Detailed routing, fill, GDS and the full sign-off were not reached, because global routing did not converge.

Scan
----

All 10,134 scan flip-flops are on 16 chains, cut into east-to-west slabs of equal count and walked as a serpentine, with a BUFx2 at every ``scan_in`` and ``scan_out``. Ten chains have 633 flip-flops and invert, and six have 634. Stitching added about 1% of wirelength. The flush (``make scan_flush``, ``scripts/scan_flush.py``) passes on the stitched netlist with 65 to 66 random bits through every chain, and fails as it must with chain 5 cut at its middle flip-flop (36 wrong bits).

Clock tree
----------

The stock tree builder clocked the 62 clock gates about 200 ps ahead of their registers, so the gate-enable paths missed by about 210 ps. The tree below each gate is therefore rebuilt as one level of BUFx8 leaves, with delay cells ahead of the gate, and the gated registers then land within -10 to +43 ps of the free ones (mean latency 390 ps at SS). Every macro has its own tap buffer. The bank macros are clocked 36 to 88 ps early at SS and 14 to 36 ps at FF, against the plan's 50 and 28 ps.

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - Figure
   * - Setup WNS, TNS at SS
     - -63.2 ps, -1,356 ps
   * - Hold WNS at SS, FF
     - -20.0 ps, -15.8 ps (one endpoint)
   * - Cells, area
     - 60,641 cells, 21,163 um2, 3.0% SLVT
   * - ``signoff run --early``
     - lock, taps, exceptions, constrained and sdc pass

The two worst paths were bank 0's arbiter to its input registers over a long buffered wire (-63.2 ps) and the ``MATCH_COUNT`` ripple incrementer (-63.0 ps), which commit 2bd3e0b has since shortened in the RTL.

The repair session declares ``set_false_path -setup -from scan_en``, because the flow keeps ``scan_en`` free for hold repair of the shift paths and it switches only in scan shift, which sign-off times at 10 ns. The sign-off constraints have no such exception.

Global route
------------

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.

The route stood at about 45,000 overflow over about 7,000 gcells after 25 extra iterations and was stopped. A global route of the placed database alone gives 23,603 overflow (M2 4,662, M4 11,383, M6 7,457). Nearly all of it lies at x = 190 to 220 um, y = 0 to 36 um, where the two completion-window regfiles stand in the middle of the south band. They block M1 to M4, so only M6 carries east-west wires past them, while about 2,000 nets cross x = 200 um.

A trial on a scratch copy with the regfiles moved to x = 301 to 326 um (not committed) placed at -11.5 ps, cut the placed global-route overflow to 301, and met the clock tree at -0.2 ps setup and +9.8 and +6.7 ps hold at SS and FF. Its global route still stalled at 1,700 to 2,300 overflow over the middle of the bank row (x = 190 to 200 um), where only M6 runs east-west.

The next floorplan must therefore move the regfiles out of the middle of the band and give the east-west buses more capacity over the middle of the row and the bin tables, for example by spreading the crossbar's bank buses over M4 and M6 in the south band with soft blockages or a wider band. That changes the plan's floorplan, so it goes through the design review first.

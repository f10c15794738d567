route-5: new power grid, scan chains and clock tree
===================================================

The run takes the synthesized netlist of ``place-4`` (RTL of commit 2bd3e0b) through a new floorplan and the whole back end. It answers the misses of ``route-4`` that do not need the RTL: the power grid's M6 pads and drop, the scan output that crossed the die, the clock-pin slew, and the timing left after routing. The floorplan, placement and scan stages ran at commit aa01f02 and the clock tree at commit 1529b8d (``make place``, then ``make grt``), global routing at commit f4cce05, all on 8 threads, and detailed routing on 14 threads on cores 1 to 14.

Power grid
----------

``flow/pdn.tcl`` draws the M8 straps 0.6 um wide at a 10 um pitch instead of 1.2 um at 20 um, so the M6 landing pads of the M5-to-M8 via stacks now measure 0.51 um across M6's direction (M6.W.2 allows 0.64 um; 0.51 is no even multiple of the minimum width, as M6.W.3 requires), against 1.19 um in ``route-4``. The offset puts a VDD and a VSS strap across each bin table and three pairs across each window regfile, and over these four macros the M5 straps run at a quarter of the core pitch.

Before the change, a static estimate of our own on the placed database of ``place-4``, with the macro powers of ``route-4``'s sign-off run and the standard cells' share spread evenly, ranked the grids. Its absolute figures are not comparable with sign-off's (its power scale differs), so only ratios are used: the worst VSS drop of the new grid is 0.37 of the old grid's, and the worst VDD drop 0.61. Scaled to ``route-4``'s sign-off figures that would be about 2.0% on VSS and 2.4% on VDD. The grid variant with the narrow straps alone, without the strap offset and the macro straps, gave 0.92 and 1.12 of the old drop. Sign-off's IR check has not yet read the new grid.

Placement and scan chains
-------------------------

Placement repeated ``place-4``'s settings on the new floorplan: setup WNS +0.6 ps at SS after repair (677 endpoints failed before it), 51,949 standard cells, and the floorplan check passes (``make ci-floorplan``), as does ``signoff run --early`` on the placed database (5 checks pass).

``flow/scan_stitch.tcl`` now cuts the flops into 16 bands of equal count from south to north. Each chain runs west along the south half of its band and back east along the north half, so both of its ends lie at the east edge, where its ports are. The 16 chains hold 655 or 656 flops each, with 22,142 um of chain wire in all against 22,117 um for the slabs of ``route-4``, whose westmost chain drove ``scan_out[14]`` over about 320 um.

Clock tree
----------

``route-4``'s tree reached 154 ps of clock slew at TT against 60 ps. A table of every clock net of that tree, read at TT on its routed wires, found three kinds of long net: clock gates driving the leaves of registers spread over up to 240 um (157 ps), leaves of 20 registers grouped by count alone over up to 166 um (142 ps), and the builder's last H-tree level driving up to 15 cluster buffers over about 100 um (191 ps). The builder's own options did not shorten the last kind: smaller clusters, a characterization slew limit, more clustering levels and a buffer distance left its worst net at 117 to 178 ps in placement estimates, against 126 ps with the defaults. The flow now:

- clones each clock gate before the tree is built, one clone per region of 30 um, at the centre of its registers (``flow/cts_prepare.tcl``): 62 gates became 509;
- builds leaves of at most 16 registers within 20 um below each gate and clone: 805 leaves;
- splits every net of the built tree that spreads more than 30 um into groups within 30 um, each with a ``BUFx12`` at its centre, and reaches a far group through repeaters, with every group of a net given the same number of stages: 67 nets, 295 buffers;
- drives each macro through a ``BUFx16f`` tap beside its clock pins, reached from its registers through repeaters, and builds delay chains from ``BUFx4``;
- delays the free registers' tree at its root to the lateness of nine gates in ten, so that the gates' delay chains can bring the rest up to it: 51.6 ps in 2 stages.

The clock tree stage printed:

.. code-block:: text

   Clock tree: 62 clock gates, 447 clones for regions of 30 um
   Clock tree: 67 long tree nets split, with 295 buffers and repeaters
   Clock tree: 509 gates rebuilt with 805 leaf buffers, 1952 tree cells removed
   Clock tree: free registers delayed by 51.6 ps in 2 stages, for a target of 51.5 ps
   Clock tree: free registers at 604.7 ps, gated registers -15.3 to 116.1 ps from them
   Clock tree: setup WNS -2.9 ps at SS, hold WNS 17.1 ps at SS and 3.6 ps at FF

With placement estimates at SS, the worst net of the new tree has 68.4 ps of slew, and 3 of its 3,504 nets exceed 60 ps: delay-chain nets of three bank access gates, to which the bank macros' taps hang up to 63 um away, because the taps' repeaters start from the channel registers' centre and not from the gate. The same measure gave 209.4 ps for ``route-4``'s tree. Routed slews are measured by ``make clock_slew`` once the route is done.

The tree is slower and less even than ``route-4``'s. A 10% sample of the registers, timed on the same database, arrives at 456 to 607 ps (median 524 ps) on the free tree and 510 to 579 ps (median 525 ps) below the gates; ``route-4``'s free registers had a mean of 367 ps. The extra levels and the uneven split of long nets across the tree cost the spread, and the repair after the tree found 7,190 hold endpoints and inserted 2,633 hold buffers. Setup before that repair was -282 ps, at the enables of the clones of the engines' job gates, which now reach clones up to 200 um from their logic; repair brought it to +0.2 ps.

Global routing
--------------

The repair after global routing now aims 50 ps beyond the setup limit (``BACKEND_GRT_MARGINS``), because the routed, extracted database of ``route-4`` lost 51 ps against its global route and the ECO cannot yet repair after routing (``runs/route-4.rst``). A first attempt also held hold to 25 ps; with that margin 7,321 endpoints fell short and the repair was stopped after 10 minutes, since it would have taken over an hour. Hold keeps the clock tree stage's 10 ps.

.. code-block:: text

   Total          3490669       1273583           36.49%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 868761 um
   [INFO RSZ-0094] Found 414 endpoints with setup violations.
   [INFO RSZ-0046] Found 313 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 336 hold buffers.
   Global routing: overflow 0, setup WNS 4.9 ps at SS, hold WNS 21.8 ps at SS and 9.6 ps at FF
   Global routing: ready for detailed routing

The route converged without overflow (M2 56.3%, M4 52.6%, M6 44.1% used), with 868,761 um of wire against 854,199 um for ``route-2``, and 63,503 cells after repair. The judgement let detailed routing start at commit f4cce05.

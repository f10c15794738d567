place-3: regfiles at the east end, wirelength-driven placement
==============================================================

The run placed the RTL of commit 2bd3e0b on the floorplan of design review item R12, with the two completion-window regfiles moved from the middle of the south band to its east end, under banks 6 and 7. The outline grew to 339.66 x 84.288 um, because the regfiles' halos now reach the die edge and add to the area left after macros and halos (1,372.6 um2 against 1,297). The run was stopped by hand during setup repair, so it has no placed database.

.. code-block:: text

   Macros: u_retire.u_window_lo.u_macro             MY   (302.870 0.000) (311.230 33.600)
   Macros: u_retire.u_window_hi.u_macro             R0   (319.230 0.000) (327.590 33.600)
   Outline: 339.660 x 84.288 um, aspect 4.03, halos 1372.6 um2, starting utilization 0.500
   [INFO RSZ-0094] Found 2833 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -893.002 | ...
        910* |      36 |     786 |       59 |     14 |    32 |    +0.1% |  -67.225 | ...

Cause
-----

The worst path ran from the header queue head's one-hot bin (``u_hdr_in.head_bins``) through the dispatch decision to the command queue head's (``u_cmd_in.head_bins``), with 30 wire buffers in it. The centroids of the placed units showed why. The dispatch unit sat at x = 83 um and the bin tables' valid bits at x = 46 um, while the bin-table macros stand at x = 152 to 187 um and the ingress units at 156 and 172 um. Wirelength alone pulled these small register groups, which join the rest of the design through wide selects, towards the free maps of the west banks, and the dispatch loop then crossed about 100 um twice in one cycle.

Fix
---

Global placement is now timing-driven (``GPL_TIMING_DRIVEN = 1`` in ``flow/place.mk``). The timing mode had been left off because its resizer spent hours on ``scan_en``. ``flow/place_prepare.tcl`` now holds the nets of more than 200 loads from the resizer during global placement, and ``flow/fanout.tcl`` releases them when it builds their trees. The same setup in a scratch work directory started repair at -110.7 ps and ended at +0.1 ps. Run ``place-4`` is the committed result.

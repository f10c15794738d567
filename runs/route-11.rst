route-11: the routed slew repair on route-10's database, and the first SIGNOFF PASS
====================================================================================

The run is ``make eco`` at commit f53b995 on ``route-10``'s final database: the stages up to the final database did not change (their keys matched), so only the ECO ran. The ECO's routed repair (``TMU_ECO_ROUTE=1``, now the default) splits the far loads of each net that the in-place swaps leave over the slew limit onto a new buffer (``flow/eco_slew.tcl``), and routes the changed nets again. The stage ran on 14 threads (cores 1 to 14) from 07:23 to 07:49, 18.5 minutes of it in detailed routing, at a peak of 28.2 GB.

The repair
----------

.. code-block:: text

   ECO: routed database, setup WNS -21.6 ps at SS, hold WNS 19.2 ps at SS and 4.1 ps at FF
   ECO: after 33 threshold-voltage swaps, setup WNS 11.3 ps at SS, hold WNS 19.2 ps at SS and 4.1 ps at FF
   ECO: 12 pins over the slew limit at SS
   Slew ECO: net10797, 23 of 27 loads above 240.0 ps moved to eco_slew_buf_0 (BUFx6f_ASAP7_75t_L) at (223.00, 25.95) um
   ECO: 1 cells added or changed, 2 nets to route again
   ECO: detailed route finished after 0 restarts on DRT-1231 in 1111 s
   ECO: detailed routing left 0 violations
   ECO: after the ECO, setup WNS 11.3 ps at SS, hold WNS 19.2 ps at SS and 4.1 ps at FF
   ECO: 0 pins over the slew limit at SS after routing

The swaps are those of ``route-10``. Before the repair was written, a scratch timing script (not in the repository) on ``route-10``'s ECO database put larger drivers in place of ``net10797``'s ``BUFx5`` with the same extracted wires: a ``BUFx10`` read 338 ps and a ``BUFx24`` 333 ps at ``place10796/A``, against 357 ps, since the wire, not the driver, set that slew. The 23 loads above 75% of the limit (all 21 ``OA22x2`` gates of the select between x = 216 and 240 um and the buffers ``place10795``, ``place10796`` and ``place10797``) went to a new ``BUFx6f`` at their centre; the 4 loads beside the driver, at 121 to 136 ps, stayed. The legalizer moved the new buffer by 0.7 um, with every other cell held. On the extracted result, read by the same kind of scratch script: ``net10797`` now drives 5 loads, worst 79.7 ps at the new buffer's input, and the new net 23 loads, worst 123.7 ps at ``place10796/A``; the setup path through ``place10796`` gained 45 ps (slack +120.9 to +166.0 ps at SS), and its hold path fell from +187.8 to +145.9 ps at FF.

The router cleared its violations in 6 passes, from the database as routed with the wires of the 2 changed nets taken off and the standard cells' stored access points cleared:

.. code-block:: text

   145  44  19  17  17  0

No DRT-1231 stop came. The routed repairs of ``route-4`` and ``route-6`` had stopped on it, after changing 161 or more cells and taking the wires off 335 nets, and the marker repair of ``route-8`` after taking them off 449. The stage now catches that stop, takes the named pin's net off as well and starts the route again, up to 8 times; that path did not run here, and no run has yet tested it in this stage.

The block holds 64,373 cells, 434 of them SLVT (0.7%); cell area 9,391.6 um2, wire 738.7 mm, 854,675 vias.

Sign-off
--------

With signoff/pending emptied (its six rows were the slew misses that this run repaired), ``signoff run signoff/enamel_tmu.toml -D variant=eco --out build/signoff/full11`` printed, in 15 minutes on 8 cores:

.. code-block:: text

   PASS lock, placement, size, structure, design, grid, bench, crossings, equiv, parasitics,
        electrical, slack, corners, coverage, lvs, macros, routing, power, gatesim, ir, rtl,
        exceptions, constrained, clocks, sdc, drc, mutants, goals, record
   N/A  rebuilt, frozen, antenna, levels, faults
   SIGNOFF PASS enamel_tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the run's figures with ``route-10``'s in runs/signoff.csv (25 of 25 within their bounds). The run repeated with ``--record`` (``--out build/signoff/full11rec``), which wrote this run's 23 figures there and printed the same verdict with the record check left out:

.. code-block:: text

   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS enamel_tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Electrical: 0 pins over the slew limit in either mode at any corner; worst 0.2991 ns at SS (``_60782_/A1``), 0.2931 ns at TT and 0.2911 ns at FF (``g_engine[3].u_engine.u_job_gate.u_icg_clone11/ENA``), limit 0.32 ns; capacitance worst 13.72 fF at SS against 23.04 fF.
- Slack, both modes, every corner: setup +11.3 ps at SS (``u_hdr_in.head_bins[34]`` into the enable of a clone of ``g_engine[3]``'s job gate), +189.1 ps at TT; outputs +265.2 ps at SS (``cmd_ready``); hold +19.2 ps at SS, +11.9 ps at TT, +4.1 ps at FF (``g_engine[1].u_engine.request[51]`` into the scan input of ``previous_link[55]``); scan shift setup +4.89 ns at SS. These are ``route-10``'s figures to the tenth of a picosecond.
- Clocks: port skew 36.8 ps at SS, 26.7 ps at TT, 20.6 ps at FF (limit 55.6 ps, 0 of 569 port registers over); clock-pin slew 50.2 ps at TT (limit 60 ps).
- Routing: 0 of 65,926 signal nets open, 0 violations, 0 shorts. LVS: 0 shorts, 0 of 65,928 nets open. DRC: the GDS holds every wire, via, pin and cell of the database; the deck ran its 258 rules on 62 of the die's 306 windows, as sign-off draws them, and found no marker outside the 15 rules that stock blocks break too (36,909 markers there, not judged). The windows it left out were not checked.
- IR drop 2.05% on VSS and 2.79% on VDD at the bin table ``u_bin_a``; power 128.2 mW on the workload at SS.

Further DRC draws
-----------------

Sign-off's DRC runs its deck on a draw of 62 of the die's 306 windows. Eleven more draws (``signoff run ... --only drc --seed N`` for N = 2 to 12, each with its own ``--out``, 5 to 6 minutes each on 7 cores) ran on this run's ECO database, and every one passed: no marker outside the 15 rules that stock blocks break too. The draws favour the standard-cell band. A scratch script (not in the repository) read each window's extent from the windows that the runs left, and counted on a grid of 34 by 9 windows:

.. list-table::
   :header-rows: 1

   * - Band
     - Windows
     - Checked in the 12 draws
   * - South band, y up to 37.5 um
     - 136
     - 133
   * - Next row, y 37.5 to 46.8 um
     - 34
     - 30
   * - Over the macro row, y above 46.8 um
     - 136
     - 45
   * - Die
     - 306
     - 208

The other 98 windows were not checked. The last five draws shared cores 1 to 6 with the first 37 minutes of the clean rebuild's detailed route (below).

The project's own checks (``make -j4 xcheck scan_flush_final check_final check_final_fails bank_slack clock_slew clock_slew_fails picture_final``, cores 8 to 14) all pass: the four-state reset simulation; the scan flush through all 16 chains of the final netlist; the floorplan, chain and SLVT check (434 of 64,373 cells, 0.7%) and its failure with a cut chain and every cell swapped to SLVT; the bank slack table, worst +12.8 ps on bank 0's request path (``route-10``: +14.0 ps; bank 0 lies far west of the changed nets, and the cause of the change was not traced); the clock slew at every tree pin, worst 54.2 ps at TT at ``clock_split15703/A`` (limit 60 ps), and its failure at 10 ps. ``runs/routed.png`` is this run's picture.

Clean rebuild
-------------

``make signoff`` then ran in a clean clone of commit 3f5059e at another path, with an empty build folder, from 08:26 to 11:30 on cores 7 to 14 (the back-end stages pin their own cores, 1 to 14 for detailed routing), beside CI and the DRC draws above. Since the stage keys depend on the checkout's path (README), every stage ran: synthesis, floorplan, placement, scan, clock tree, global and detailed routing, fill, GDS, the ECO and the sign-off run. It rebuilt ``route-10`` and this run figure for figure:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``route-10`` and ``route-11``
     - Clean rebuild
   * - Placement
     - ``route-5``'s placed database
     - Same instances, masters, places and nets (scratch comparison)
   * - Global route
     - overflow 0, +50.0 ps, hold +19.5 ps SS, +6.1 ps FF
     - The same
   * - Detailed route, violations after each pass
     - 37,125 ... 12, 12, 0 (19 passes)
     - The same 19 counts, in 69 minutes against 65, while five DRC draws shared cores 1 to 6
   * - ECO
     - 33 swaps, 1 buffer, 0 violations after routing, +11.3 ps, 0 slew pins
     - The same; the route took 1,181 s against 1,111 s
   * - Sign-off figures
     - 113 figures
     - All equal but the RTL simulation's run time (1.87 s, 2.13 s)

.. code-block:: text

   SIGNOFF PASS enamel_tmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ...
   8 passed, 0 failed

The lock check has nothing to compare in a clone that is not beside the specification's lock folder, so it was not applicable there. It passes in the project's own checkout. The record check compared the rebuild's figures with this run's in runs/signoff.csv (25 of 25 items passed). Every project script of ``make signoff`` passed as well: the four-state reset simulation, the scan flush, the floorplan, chain and SLVT check and its failure, the bank slack table (worst +12.8 ps) and the clock slew check and its failure.

What this run settles and what it leaves
----------------------------------------

- The block is signed off: ``SIGNOFF PASS`` on the ECO database of this run, with nothing pending, and ``make signoff`` from a clean checkout rebuilt the same database and passed.
- Hold at FF passes by 4.1 ps, the smallest margin of the block. The 10 ps hold margin of the flow's repairs is not met there after routing; it is not a limit of the specification.
- The slew repair judged only the one net that was over the limit. The worst pin of the block is now 20.9 ps inside the limit at SS (``_60782_/A1``), so a later route of the same netlist may put other nets over it; the repair then splits them the same way.
- The retry on DRT-1231 did not run in this stage, so it is not shown to work here; the marker repair stage's copy of it ran once on ``route-8`` and started the route again as written.

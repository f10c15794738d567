release-1.1: the block rebuilt from a clean checkout, with the scan chains ordered after the clock tree
=======================================================================================================

Release 1.1 is commit 729bf65. It holds release 1.0's RTL (frozen at 2bd3e0b), constraints, outline, pin places and scan ports, and changes the back end only:

- the scan chains are ordered again after the clock tree is built (``flow/scan_order.tcl``, ``TMU_SCAN_ORDER=1``, now the default), each chain keeping its flip-flops and ports, for the least wire plus a charge for each predicted hold buffer, within 8% of its stitched wire (``runs/order-1.rst``);
- the ECO also routes again the nets at any marker that the detailed route left, resizes a buffer-driven clock net over 66 ps at SS to a BUFx16f, and runs the hold repair to 6 ps after such a resize.

The release run is ``make signoff`` in a fresh clone of that commit, at another path than the working checkout, with an empty build folder, started at 02:58 and ended at 06:21 UTC, 3 hours 23 minutes (8 threads pinned to cores 7 to 14, 14 for detailed routing on cores 1 to 14). DRC draws ran beside it on cores 0 to 5 (``runs/drc-draws-2.rst``); four of them overlapped the detailed route, which slowed it and changed none of its results. ``signoff run signoff/enamel_tmu.toml -D variant=eco --release --out build/signoff/release``, ``make views views_check views_check_fails`` and the generated lists and pictures followed on the same database, and ``signoff run ... --record --out build/signoff/record`` renewed ``runs/signoff.csv``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff``
     - ``SIGNOFF PASS enamel_tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the lock compared against its source, every goal passing and signoff/pending empty. The project's own checks after it printed ``8 passed, 0 failed``: the four-state reset simulation, the scan flush of the final netlist against the chain list, the floorplan, chain and SLVT check and its failure, the per-bank slack table (worst +19.2 ps) and the clock slew at every tree pin (worst 55.9 ps at TT) and its failure
   * - ``signoff run --release``
     - ``SIGNOFF PASS enamel_tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``release`` true in its report, nothing left out, and the record check passing (25 of 25 figures within their bounds of ``order-1b``'s record). 112 of its 113 figures equal those of ``make signoff``'s run; the RTL simulation's run time differs (3.177 s against 2.803 s). It ran from 06:58 to 07:23 with 7 cores, beside the record run
   * - ``signoff run --record``
     - ``SIGNOFF PASS enamel_tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, 23 figures written to ``runs/signoff.csv`` (06:58 to 07:28, 5 cores). They equal the committed figures of ``order-1b``, so the file's content did not change
   * - ``make views views_check views_check_fails``
     - Passed. ``views_check``: 507 ports in the LEF and both models, the committed pin list held to the LEF unchanged (507 pins, 539 shapes), and both hand-off SDC files read back in OpenSTA at SS and FF within 1 ps of ``constraints/`` on every interface (largest difference 0.38 ps, hold of the south inputs at FF). ``views_check_fails`` failed where it must, on the cut pin, the moved pin and the changed north budget
   * - ``.ci/run`` on a clean clone, empty home directory
     - ``6 passed, 0 failed`` on 1df57e1, the commit that records the release (23 minutes). It was not run on 729bf65 itself, whose changes since 691c7d3, where it last passed, are records only

A first try ran ``--release`` and ``--record`` in one command, which sign-off refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``); the two runs above then ran separately.

The rebuild repeats run ``order-1b``
------------------------------------

``order-1b`` (``runs/order-1.rst``) built the new order from release 1.0's placed database in another clone and was signed off there. The release rebuilt everything from the RTL:

- The synthesized netlist is the same file as release 1.0's and ``order-1b``'s (sha256 8c2392897ee25880), and the placed database is release 1.0's (``make placement_digest``: c4d884e7240a5d1b, as in ``runs/release-1.0.rst``).
- The order step printed the same figures as ``order-1``'s: 22,144 um of stitched wire with 7,300 links between clock leaves and 7,047 predicted hold buffers, ordered to 23,533 um with 4,102 such links and 2,312 predicted hold buffers.
- At global routing ``make grt_figures``'s count of cells by kind equals ``order-1``'s line for line, with 0 overflow, setup WNS +37.2 ps at SS and hold WNS +21.6 ps at SS and +10.0 ps at FF.
- The detailed route took the same 29 passes with the same violation counts (36,720 after the first, then 10,143, 9,000, 1,438, 396, 199, 106, 42, 27, 22, 13, 11, 11, 7, 7, 7, 5, 5, 5, 3, 3 and eight passes at 1). ``order-1`` counted 182, 12 and 6 markers in the crossbar hotspot after passes 5, 10 and 15, against release 1.0's 186, 43 and 12; the release's hotspot was not counted again.
- The ECO made 28 threshold-voltage swaps, resized 1 clock net, added or changed 11 cells, and routed 39 nets again, those of the 1 router marker among them, to 0 violations in 6 passes (446, 71, 42, 9, 9, 0), with 0 restarts on DRT-1231.
- The final database is the same file as ``order-1b``'s (sha256 006c6ff12c4681c3), as is the final netlist (14ea993fbb062361). The GDS files differ in their bytes; klayout's ``LayoutDiff`` found them equal in all 177 cells and every shape.
- ``scripts/compare_runs.py`` on the two full sign-off runs' ``report.json``: 112 of 113 figures are equal. The RTL simulation's run time (``rtl_simulation_s``, 2.803 s against 3.057 s) is a wall-clock time. The record check had nothing to judge in ``order-1b``'s run, which wrote the record, and passes in the release's.
- ``doc/scan_chains.csv``, written again by ``make scan_list``, differs from ``order-1b``'s only in the run that its first line names.

Targets of the scan order, against release 1.0
-----------------------------------------------

Each figure is from the final database of the release, measured as release 1.0's were: ``make cell_kinds``, ``make scan_links`` and ``make power_split`` on the full sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``release-1.0``)
     - Release 1.1 (``release-1.1``)
     - Target
     - Met
   * - Hold repair cells (``hold*``)
     - 7,509
     - 4,474
     - at most 2,000
     - no
   * - Hold cells on scan chain links (own, and shared with other loads)
     - 6,046 (4,888 and 1,158)
     - 2,376 (1,886 and 490)
     - at most 1,000
     - no
   * - Cell area, fill, taps and macros left aside
     - 9,391.6 um2
     - 9,080.1 um2
     - at most 8,900 um2
     - no
   * - Scan chain wire
     - 22,145 um
     - 23,534 um (+6.3%)
     - at most 24,360 um
     - yes
   * - Hold slack at FF, ``func``
     - +4.1 ps
     - +5.0 ps
     - at least +4.1 ps
     - yes
   * - Logic power at SS on the workload, and its leakage
     - 20.249 mW, 0.894 mW
     - 20.160 mW, 0.879 mW
     - lower
     - yes
   * - Routing
     - 0 overflow; 0 violations after 19 passes
     - 0 overflow; 1 short after 29 passes, cleared by the ECO's route in 6 passes; 0 violations
     - 0 and 0
     - yes

The three targets that are missed were missed by all three orders tried (``runs/order-1.rst``, ``runs/order-2.rst``, ``runs/order-3.rst``), for the reasons given in the README: the functional paths alone keep 2,488 hold cells (``make hold_floor``), so no order reaches 2,000 hold cells or 8,900 um2, and the links' target was met only by ``order-3``, at 50% more chain wire than the limit allows.

Sign-off figures against release 1.0
------------------------------------

``scripts/compare_runs.py`` on the full sign-off runs of ``release-1.0`` and ``release-1.1``: 62 of 113 figures are equal, the function, coverage, mutant, size and outline figures among them. The figures that differ, apart from the per-layer wire lengths and the scan-shift copies of the func figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1
   * - Setup WNS, func, at SS / TT / FF
     - +11.3 / +189.1 / +261.2 ps
     - +12.3 / +191.6 / +262.0 ps
   * - Hold WNS, func, at SS / TT / FF
     - +19.2 / +11.9 / +4.1 ps
     - +23.2 / +12.9 / +5.0 ps
   * - Setup WNS, scan_shift, at SS
     - +4.894 ns
     - +4.871 ns
   * - Placed cells, and utilization
     - 64,373, 75.67%
     - 61,327, 74.57%
   * - Cell area
     - 9,391.6 um2
     - 9,080.1 um2
   * - Wire length, and vias
     - 738,710 um, 854,675
     - 733,821 um, 836,043
   * - Wire capacitance
     - 148.71 pF
     - 147.51 pF
   * - Power at SS on the workload: total, leakage, clock
     - 128.244, 3.472, 11.418 mW
     - 128.152, 3.457, 11.394 mW
   * - Workload energy
     - 521.085 nJ
     - 520.715 nJ
   * - Static IR drop, VDD
     - 2.790%, 17.579 mV
     - 2.790%, 17.577 mV
   * - Mean clock arrival at SS, clock skew, port register skew
     - 604.6, 150.6, 99.3 ps
     - 603.5, 139.1, 88.0 ps
   * - Clock-pin slew at TT (sign-off)
     - 50.2 ps
     - 43.8 ps
   * - Stock-rule DRC markers in sign-off's draw, not judged
     - 36,909
     - 36,117

The project's own checks moved as well. The per-bank table's worst slack went from +12.8 to +19.2 ps (bank 0's request path in both). ``make clock_slew``'s worst tree pin read 55.9 ps at TT (``clkbuf_leaf_237_clk_regs/A``), 68.0 ps at SS (``gated_leaf16512/A``) and 53.7 ps at FF (``clock_balance16570/A``), against release 1.0's 54.2, 62.3 and 50.6 ps; only TT has a limit (60 ps). The worst signal slew at SS fell from 0.2991 to 0.2813 ns (limit 0.32), and the worst capacitance is 14.0 fF at FF (limit 23.04). In the hand-off timing report the port registers lie within 36.0 ps of the mean arrival at SS, 29.1 at TT and 25.5 at FF (release 1.0: 36.8, 26.7, 20.6; limit 55.6).

Cells by kind
-------------

``make cell_kinds`` on the final database of each release:

.. list-table::
   :header-rows: 1

   * - Kind (names)
     - Release 1.0 cells
     - Release 1.0 area (um2)
     - Release 1.1 cells
     - Release 1.1 area (um2)
   * - Synthesized cells still in place
     - 45,485
     - 7,262.1
     - 45,485
     - 7,261.9
   * - Hold repair (``hold*``)
     - 7,509
     - 756.5
     - 4,474
     - 450.1
   * - Setup, slew and load repair
     - 6,556
     - 633.7
     - 6,545
     - 628.7
   * - Clock tree
     - 3,797
     - 564.2
     - 3,797
     - 564.3
   * - Clock gate clones
     - 447
     - 136.9
     - 447
     - 136.9
   * - Port buffers
     - 438
     - 31.9
     - 438
     - 31.9
   * - Tie cells
     - 140
     - 6.1
     - 140
     - 6.1
   * - ECO slew split (``eco_*``)
     - 1
     - 0.1
     - 1
     - 0.1
   * - All cells but fill, taps and macros
     - 64,373
     - 9,391.6
     - 61,327
     - 9,080.1
   * - Fill, decap, taps and row ends, left aside
     - 72,549
     - 5,692.1
     - 73,449
     - 6,003.6

The synthesis netlist is the same in both (49,383 cells and 7,538.6 um2 without the macros, 3,898 of them removed before placement). Release 1.1 has 3,035 fewer hold cells with 306.4 um2 less area, and the space goes to fill. ``make scan_links`` finds 6,368 links inside one clock leaf and 4,102 between leaves, and 1,855 of the links' own 1,904 delay cells on the links between leaves.

Hand-off views
--------------

``make views`` wrote the GDS, the LEF (507 pins, 2 of them supply, 9 blocked metal layers), the netlist, SPEF at SS and FF (62,738 nets each, against 65,784 in release 1.0), Liberty at SS and FF (701 timing arc sets each, as in release 1.0), both hand-off SDC files and the timing and IR reports. The port budgets of the hand-off SDC now count from ``g_engine[0].u_engine.request[33]$_DFF_P_/CLK``, whose arrival lies within 0.09 ps of the mean over the 10,486 registers at SS, TT and FF (-0.025, +0.081 and -0.034 ps). The timing report gives setup WNS +12.3 ps and hold WNS +5.0 ps, as sign-off does, and the IR report 17.577 mV on VDD and 12.890 mV on VSS, both at the bin table ``u_bin_a``. ``make pin_list`` wrote the same pin list and tables as release 1.0's but for the run and checksum of their first lines, and ``make plan_bank_table`` wrote the per-bank table of ``doc/plan.rst``. ``runs/layout.png``, ``runs/routed.png`` and ``runs/ir_drop.png`` were drawn again from the release.

Not checked
-----------

- The release's sign-off ran the DRC deck on a draw of 62 of the 306 windows. With the twenty further draws of ``runs/drc-draws-2.rst`` on the same layout, 221 windows were checked and 85 were not, 79 of them over the macro row.
- No crosstalk analysis was run, and both SPEF files carry the one RC rule set of the kit.
- The ECO's restart on DRT-1231 did not run, as in release 1.0: the route needed none.
- The release's crossbar hotspot markers were not counted pass by pass; the counts above are ``order-1``'s, whose router took the same passes with the same violation counts.
- ``make throughput`` (3 and 6 engines) and ``make model`` were not run on the release, since they take the RTL, which has not changed since 2bd3e0b.

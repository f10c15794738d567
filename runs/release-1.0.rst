release-1.0: the block rebuilt from a clean checkout of the release commit
==========================================================================

Release 1.0 is commit 0015836. It holds the RTL frozen at 2bd3e0b, the flow of ``route-10`` with the ECO of ``route-11``, the hand-off scripts and the documents as reviewed in the design review of the plan as built (A1 to A9), and one flow change: synthesis drops the ``src`` attributes before it writes the netlist. The release run is ``make signoff`` in a fresh clone of that commit, at another path than the working checkout, with an empty build folder, started at 13:13 and ended at 16:07, 2 hours 54 minutes (8 threads pinned to cores 7 to 14, 14 for detailed routing). ``signoff run signoff/enamel_tmu.toml --release --out build/signoff/release`` and ``make views views_check views_check_fails`` followed on the same database.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff``
     - ``SIGNOFF PASS enamel_tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the lock compared against its source (2 of 2 items), every goal passing (the outline's ``die_area_um2`` at 28,629.26 um2, cycles per match 3.433, hop 5 cycles) and signoff/pending empty. The project's own checks after it printed ``8 passed, 0 failed``: the four-state reset simulation, the scan flush of the final netlist against the chain list, the floorplan, chain and SLVT check and its failure, the per-bank slack table (worst +12.8 ps) and the clock slew at every tree pin (worst 54.2 ps at TT) and its failure
   * - ``signoff run --release``
     - ``SIGNOFF PASS enamel_tmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``release`` true in its report and nothing left out. Its figures equal those of ``make signoff``'s run but the RTL simulation's run time (1.845 s against 1.789 s)
   * - ``make views views_check views_check_fails``
     - Passed. ``views_check``: 507 ports in the LEF and both models, the pin list held to the LEF (507 pins, 539 shapes), and both hand-off SDC files read back in OpenSTA at SS and FF within 1 ps of ``constraints/`` on every interface. ``views_check_fails`` failed where it must, on the cut pin, the moved pin and the changed north budget
   * - ``.ci/run`` on clean clones, empty home directory, 7 cores
     - ``6 passed, 0 failed`` on 0015836 (19 minutes) and on d49515f, the commit that records the release (21 minutes)

Synthesis without source attributes
-----------------------------------

The netlist of the release has no ``src`` attribute. Apart from the 12,162 attribute lines that the netlist of ``route-11`` carried, the two netlists are the same text. The placed databases hold the same 57,013 instances with the same masters, places and orientations and the same 53,899 nets with the same pins: ``make placement_digest`` writes that list, and its sha256 is c4d884e7240a5d1b for both. The stage keys now depend only on the content of the committed files, not on the checkout's path.

Figures against route-11
------------------------

The figures of ``make signoff``'s sign-off run stand beside those of ``route-11``'s full run below, as ``scripts/compare_runs.py`` lists them from the two ``report.json`` files. 112 of the 113 are equal. The RTL simulation's run time (``rtl_simulation_s``) is a wall-clock time, so it changes with the machine's load. The status of every check is the same in both runs.

The routed database files differ in their bytes (sha256 01c97141 against 6625d845), which was not traced further, but the final netlists are the same file (sha256 590f4508), the router took the same path (the same 19 violation counts, from 37,125 after the first pass to 0) and the ECO made the same 33 swaps, the same split of ``net10797`` and the same route of its 2 nets in 6 passes. The hand-off views built from the release equal those of ``route-11`` byte for byte (LEF, netlist, both Liberty models and both SDC files), apart from the date line of each SPEF file and the dates in the GDS library and structure headers, and the timing and IR reports differ only in the checksum and sign-off folder that they name. The pin list, chain list and per-bank table, written again from the release, differ from the committed ones only in the run and checksum that their first lines name, and both pictures came out byte for byte the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-11
     - release-1.0
     - Equal
   * - ``bench_cycles_per_match``
     - 3.433
     - 3.433
     - yes
   * - ``bench_min_cycles_per_match``
     - 3.433
     - 3.433
     - yes
   * - ``bench_max_cycles_per_match``
     - 3.433
     - 3.433
     - yes
   * - ``bench_contended_hop_cycles``
     - 17
     - 17
     - yes
   * - ``bench_min_contended_hop_cycles``
     - 17
     - 17
     - yes
   * - ``bench_max_contended_hop_cycles``
     - 17
     - 17
     - yes
   * - ``bench_hop_cycles``
     - 5
     - 5
     - yes
   * - ``bench_min_hop_cycles``
     - 5
     - 5
     - yes
   * - ``bench_max_hop_cycles``
     - 5
     - 5
     - yes
   * - ``bench_hop_bank0_cycles``
     - 5
     - 5
     - yes
   * - ``bench_min_hop_bank0_cycles``
     - 5
     - 5
     - yes
   * - ``bench_max_hop_bank0_cycles``
     - 5
     - 5
     - yes
   * - ``bench_hop_bank1_cycles``
     - 5
     - 5
     - yes
   * - ``bench_min_hop_bank1_cycles``
     - 5
     - 5
     - yes
   * - ``bench_max_hop_bank1_cycles``
     - 5
     - 5
     - yes
   * - ``bench_hop_bank2_cycles``
     - 5
     - 5
     - yes
   * - ``bench_min_hop_bank2_cycles``
     - 5
     - 5
     - yes
   * - ``bench_max_hop_bank2_cycles``
     - 5
     - 5
     - yes
   * - ``bench_hop_bank3_cycles``
     - 5
     - 5
     - yes
   * - ``bench_min_hop_bank3_cycles``
     - 5
     - 5
     - yes
   * - ``bench_max_hop_bank3_cycles``
     - 5
     - 5
     - yes
   * - ``bench_hop_bank4_cycles``
     - 5
     - 5
     - yes
   * - ``bench_min_hop_bank4_cycles``
     - 5
     - 5
     - yes
   * - ``bench_max_hop_bank4_cycles``
     - 5
     - 5
     - yes
   * - ``bench_hop_bank5_cycles``
     - 5
     - 5
     - yes
   * - ``bench_min_hop_bank5_cycles``
     - 5
     - 5
     - yes
   * - ``bench_max_hop_bank5_cycles``
     - 5
     - 5
     - yes
   * - ``bench_hop_bank6_cycles``
     - 5
     - 5
     - yes
   * - ``bench_min_hop_bank6_cycles``
     - 5
     - 5
     - yes
   * - ``bench_max_hop_bank6_cycles``
     - 5
     - 5
     - yes
   * - ``bench_hop_bank7_cycles``
     - 5
     - 5
     - yes
   * - ``bench_min_hop_bank7_cycles``
     - 5
     - 5
     - yes
   * - ``bench_max_hop_bank7_cycles``
     - 5
     - 5
     - yes
   * - ``rtl_simulation_s``
     - 1.867
     - 1.789
     - no
   * - ``lines_percent``
     - 98.6559
     - 98.6559
     - yes
   * - ``branches_percent``
     - 98.0952
     - 98.0952
     - yes
   * - ``mutants_percent``
     - 96.6667
     - 96.6667
     - yes
   * - ``control_mutants_percent``
     - 95
     - 95
     - yes
   * - ``synth_cells``
     - 49383
     - 49383
     - yes
   * - ``logic_cells``
     - 45485
     - 45485
     - yes
   * - ``registers``
     - 10486
     - 10486
     - yes
   * - ``crossings``
     - 0
     - 0
     - yes
   * - ``die_area_um2``
     - 28629.3
     - 28629.3
     - yes
   * - ``die_width_um``
     - 339.66
     - 339.66
     - yes
   * - ``die_height_um``
     - 84.288
     - 84.288
     - yes
   * - ``core_area_um2``
     - 28429.5
     - 28429.5
     - yes
   * - ``core_width_um``
     - 339.66
     - 339.66
     - yes
   * - ``core_height_um``
     - 83.7
     - 83.7
     - yes
   * - ``placed_cells``
     - 64373
     - 64373
     - yes
   * - ``cell_area_um2``
     - 9391.58
     - 9391.58
     - yes
   * - ``macro_area_um2``
     - 11973.2
     - 11973.2
     - yes
   * - ``utilisation_pct``
     - 75.6672
     - 75.6672
     - yes
   * - ``wire_length_um``
     - 738710
     - 738710
     - yes
   * - ``vias``
     - 854675
     - 854675
     - yes
   * - ``wire_length_M1_um``
     - 0
     - 0
     - yes
   * - ``wire_length_M2_um``
     - 112540
     - 112540
     - yes
   * - ``wire_length_M3_um``
     - 173334
     - 173334
     - yes
   * - ``wire_length_M4_um``
     - 177596
     - 177596
     - yes
   * - ``wire_length_M5_um``
     - 78120.3
     - 78120.3
     - yes
   * - ``wire_length_M6_um``
     - 181651
     - 181651
     - yes
   * - ``wire_length_M7_um``
     - 15468.9
     - 15468.9
     - yes
   * - ``wire_length_M8_um``
     - 0
     - 0
     - yes
   * - ``wire_length_M9_um``
     - 0
     - 0
     - yes
   * - ``wire_length_Pad_um``
     - 0
     - 0
     - yes
   * - ``router_violations``
     - 0
     - 0
     - yes
   * - ``power_mw``
     - 128.244
     - 128.244
     - yes
   * - ``internal_power_mw``
     - 66.453
     - 66.453
     - yes
   * - ``switching_power_mw``
     - 6.3189
     - 6.3189
     - yes
   * - ``leakage_power_mw``
     - 3.47167
     - 3.47167
     - yes
   * - ``clock_power_mw``
     - 11.4176
     - 11.4176
     - yes
   * - ``sequential_power_mw``
     - 5.37465
     - 5.37465
     - yes
   * - ``combinational_power_mw``
     - 3.45696
     - 3.45696
     - yes
   * - ``macro_power_mw``
     - 107.994
     - 107.994
     - yes
   * - ``pad_power_mw``
     - 0
     - 0
     - yes
   * - ``workload_ns``
     - 4063.25
     - 4063.25
     - yes
   * - ``workload_energy_nj``
     - 521.085
     - 521.085
     - yes
   * - ``ir_drop_pct``
     - 2.79032
     - 2.79032
     - yes
   * - ``ir_drop_mv``
     - 17.579
     - 17.579
     - yes
   * - ``drc_violations``
     - 0
     - 0
     - yes
   * - ``drc_stock_markers``
     - 36909
     - 36909
     - yes
   * - ``wire_capacitance_SS_pf``
     - 148.713
     - 148.713
     - yes
   * - ``wire_capacitance_TT_pf``
     - 148.713
     - 148.713
     - yes
   * - ``wire_capacitance_FF_pf``
     - 148.713
     - 148.713
     - yes
   * - ``setup_slack_func_SS_ns``
     - 0.011272
     - 0.011272
     - yes
   * - ``hold_slack_func_SS_ns``
     - 0.019214
     - 0.019214
     - yes
   * - ``setup_slack_func_TT_ns``
     - 0.189054
     - 0.189054
     - yes
   * - ``hold_slack_func_TT_ns``
     - 0.011897
     - 0.011897
     - yes
   * - ``setup_slack_func_FF_ns``
     - 0.261192
     - 0.261192
     - yes
   * - ``hold_slack_func_FF_ns``
     - 0.004095
     - 0.004095
     - yes
   * - ``setup_slack_scan_shift_SS_ns``
     - 4.89363
     - 4.89363
     - yes
   * - ``hold_slack_scan_shift_SS_ns``
     - 0.019214
     - 0.019214
     - yes
   * - ``setup_slack_scan_shift_TT_ns``
     - 5.09421
     - 5.09421
     - yes
   * - ``hold_slack_scan_shift_TT_ns``
     - 0.011897
     - 0.011897
     - yes
   * - ``setup_slack_scan_shift_FF_ns``
     - 5.21498
     - 5.21498
     - yes
   * - ``hold_slack_scan_shift_FF_ns``
     - 0.004095
     - 0.004095
     - yes
   * - ``period_ns``
     - 1.111
     - 1.111
     - yes
   * - ``period_clk_ns``
     - 1.111
     - 1.111
     - yes
   * - ``setup_slack_ns``
     - 0.011272
     - 0.011272
     - yes
   * - ``hold_slack_ns``
     - 0.004095
     - 0.004095
     - yes
   * - ``clock_arrival_clk_func_SS_ns``
     - 0.604572
     - 0.604572
     - yes
   * - ``clock_arrival_clk_func_TT_ns``
     - 0.447455
     - 0.447455
     - yes
   * - ``clock_arrival_clk_func_FF_ns``
     - 0.357634
     - 0.357634
     - yes
   * - ``clock_arrival_clk_scan_shift_SS_ns``
     - 0.604572
     - 0.604572
     - yes
   * - ``clock_arrival_clk_scan_shift_TT_ns``
     - 0.447455
     - 0.447455
     - yes
   * - ``clock_arrival_clk_scan_shift_FF_ns``
     - 0.357634
     - 0.357634
     - yes
   * - ``clock_latency_ns``
     - 0.604572
     - 0.604572
     - yes
   * - ``clock_skew_ns``
     - 0.150606
     - 0.150606
     - yes
   * - ``port_skew_ns``
     - 0.0992712
     - 0.0992712
     - yes
   * - ``clock_slew_ps``
     - 50.227
     - 50.227
     - yes
   * - ``timed_endpoints``
     - 57127
     - 57127
     - yes
   * - ``exceptions``
     - 1
     - 1
     - yes
   * - ``excepted_endpoints``
     - 0
     - 0
     - yes
   * - ``all_levels_cells``
     - 45485
     - 45485
     - yes

Cells added by the back end
---------------------------

``make cell_kinds`` sorts the cells of the signed-off database by the names that each stage gives them, against the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Kind (names)
     - Cells
     - Area (um2)
   * - Synthesized cells still in place
     - 45,485
     - 7,262.1 (7,252.8 as synthesized)
   * - Synthesized cells removed (3,896 buffers and 2 tie cells, before placement)
     - 3,898
     - 285.8 as synthesized
   * - Hold repair (``hold*``)
     - 7,509
     - 756.5
   * - Setup, slew and load repair (``place*``, ``fanout*``, ``wire*``, ``load_slew*``, ``rebuffer*``, ``clone*``)
     - 6,556
     - 633.7
   * - Clock tree (``clkbuf_*``, ``clock_*``, ``clkload*``, ``delaybuf_*``, ``gated_leaf*``)
     - 3,797
     - 564.2
   * - Clock gate clones (``*_icg_clone*``)
     - 447
     - 136.9
   * - Port buffers (``input*``, ``output*``, scan port buffers)
     - 438
     - 31.9
   * - Tie cells
     - 140
     - 6.1
   * - ECO slew split (``eco_*``)
     - 1
     - 0.1
   * - All cells but fill, taps and macros
     - 64,373
     - 9,391.6
   * - Fill, decap, taps and row ends, left aside
     - 72,549
     - 5,692.1

The back end added 18,888 cells with 2,129.5 um2 and removed 3,898 synthesized cells with 285.8 um2, and resizing grew the kept cells by 9.3 um2. That takes the cell area from 7,538.6 um2 at synthesis to 9,391.6 um2 routed, 24.6% more. Hold repair is the largest part, 7,509 cells and 756.5 um2, a third of the added area. The stage logs of the release count its inserted hold buffers as 7,176 in the repair after the clock tree, at SS and FF together, and 245 and 41 in the two repairs at global routing, 7,462 in all, so 47 cells named ``hold*`` are not accounted for by those lines. The trial of ``route-9`` that printed 684 inserted hold buffers against 6,959 cells named ``hold*`` compared one repair call with the cells of every call before it, so the two figures were never counts of the same thing. Most of them serve scan. The trace of ``make scan_list`` finds 6,082 buffers on the chains of the final netlist, 32 of them port buffers, so about 6,050 sit on chain links, which have no logic between their flip-flops and need delay for hold across the clock skew between them, and the worst hold paths at SS and FF end at scan inputs (``SI``). Setup, slew and load repair add almost as many cells, with less area each.

Not checked
-----------

- The release's sign-off ran the DRC deck on a draw of 62 of the 306 windows, as ``route-11``'s did, with the same 36,909 markers in the rules that stock blocks break too. The 98 windows that none of the 12 draws on ``route-11`` covered, 91 of them over the macro row, were not checked.
- No crosstalk analysis was run, and both SPEF files carry the one RC rule set of the kit.
- The ECO's restart on DRT-1231 did not run, as in ``route-11``.
- The hold buffers that the logs do not count (47) were not traced to a stage.
- ``make throughput`` (3 and 6 engines) and ``make model`` were not run on the release, since they take the RTL, which has not changed since 2bd3e0b, where they last ran.

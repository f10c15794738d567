name,figure,value
enamel_tmu,bench_contended_hop_cycles,17
enamel_tmu,bench_cycles_per_match,3.433
enamel_tmu,bench_hop_bank0_cycles,5
enamel_tmu,bench_hop_bank1_cycles,5
enamel_tmu,bench_hop_bank2_cycles,5
enamel_tmu,bench_hop_bank3_cycles,5
enamel_tmu,bench_hop_bank4_cycles,5
enamel_tmu,bench_hop_bank5_cycles,5
enamel_tmu,bench_hop_bank6_cycles,5
enamel_tmu,bench_hop_bank7_cycles,5
enamel_tmu,bench_hop_cycles,5
enamel_tmu,cell_area_um2,9080.15
enamel_tmu,core_area_um2,28429.5
enamel_tmu,die_area_um2,28629.3
enamel_tmu,excepted_endpoints,0
enamel_tmu,exceptions,1
enamel_tmu,hold_slack_ns,0.005016
enamel_tmu,period_ns,1.111
enamel_tmu,power_mw,128.152
enamel_tmu,setup_slack_ns,0.012267
enamel_tmu,synth_cells,49383
enamel_tmu,timed_endpoints,57127
enamel_tmu,wire_length_um,733821

name,figure,value
pspg,bench_cycles,16814
pspg,bench_peak_segments_per_cycle,2
pspg,bench_segments_per_cycle,0.2108
pspg,bench_shots_per_cycle,0.9516
pspg,cell_area_um2,22554.9
pspg,core_area_um2,59663.7
pspg,die_area_um2,61837.9
pspg,excepted_endpoints,0
pspg,exceptions,4
pspg,hold_slack_ns,-0.004004
pspg,period_ns,0.941176
pspg,power_mw,162.223
pspg,setup_slack_ns,0.005863
pspg,synth_cells,171028
pspg,timed_endpoints,73072
pspg,wire_length_um,1.48567e+06

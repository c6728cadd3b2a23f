name,figure,value
pspg,bench_cycles,16814
pspg,bench_peak_segments_per_cycle,2
pspg,bench_segments_per_cycle,0.2108
pspg,bench_shots_per_cycle,0.9516
pspg,cell_area_um2,22901.4
pspg,core_area_um2,59663.7
pspg,die_area_um2,61837.9
pspg,excepted_endpoints,0
pspg,exceptions,4
pspg,hold_slack_ns,0.000627
pspg,period_ns,0.941176
pspg,power_mw,162.981
pspg,setup_slack_ns,0.0059
pspg,synth_cells,169865
pspg,timed_endpoints,73100
pspg,wire_length_um,1.522e+06
pspg_hold_margin,bench_cycles,16814
pspg_hold_margin,bench_peak_segments_per_cycle,2
pspg_hold_margin,bench_segments_per_cycle,0.2108
pspg_hold_margin,bench_shots_per_cycle,0.9516
pspg_hold_margin,cell_area_um2,22901.7
pspg_hold_margin,core_area_um2,59663.7
pspg_hold_margin,die_area_um2,61837.9
pspg_hold_margin,excepted_endpoints,0
pspg_hold_margin,exceptions,4
pspg_hold_margin,hold_slack_ns,0.006846
pspg_hold_margin,period_ns,0.941176
pspg_hold_margin,power_mw,162.978
pspg_hold_margin,setup_slack_ns,0.0059
pspg_hold_margin,synth_cells,169865
pspg_hold_margin,timed_endpoints,73100
pspg_hold_margin,wire_length_um,1.52192e+06

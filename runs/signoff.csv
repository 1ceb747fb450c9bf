name,figure,value
heron_orx,bench_align_cycles,37494
heron_orx,bench_capture_cycles,16931
heron_orx,bench_pass_cycles,4119
heron_orx,cell_area_um2,10045.5
heron_orx,core_area_um2,46594.5
heron_orx,die_area_um2,47550.8
heron_orx,excepted_endpoints,16133
heron_orx,exceptions,60
heron_orx,hold_slack_ns,0.003157
heron_orx,max_delays_ns,17.7529
heron_orx,period_ns,0.888889
heron_orx,power_mw,115.077
heron_orx,setup_slack_ns,0.010138
heron_orx,synth_cells,68530
heron_orx,timed_endpoints,44062
heron_orx,wire_length_um,590746
heron_orx_eco1,bench_align_cycles,37494
heron_orx_eco1,bench_capture_cycles,16931
heron_orx_eco1,bench_pass_cycles,4119
heron_orx_eco1,cell_area_um2,10017.9
heron_orx_eco1,core_area_um2,46575.5
heron_orx_eco1,die_area_um2,47531.6
heron_orx_eco1,excepted_endpoints,16706
heron_orx_eco1,exceptions,58
heron_orx_eco1,hold_slack_ns,0.004929
heron_orx_eco1,max_delays_ns,17.7529
heron_orx_eco1,period_ns,0.888889
heron_orx_eco1,power_mw,115.261
heron_orx_eco1,setup_slack_ns,0.010047
heron_orx_eco1,synth_cells,68149
heron_orx_eco1,timed_endpoints,44061
heron_orx_eco1,wire_length_um,591870

name,figure,value
smc_engine,bench_read_latency_max,4
smc_engine,bench_read_latency_min,4
smc_engine,bench_rotation_cordics,1
smc_engine,bench_tone_cycles,495.19
smc_engine,cell_area_um2,5725.55
smc_engine,core_area_um2,11547.7
smc_engine,die_area_um2,11780.9
smc_engine,excepted_endpoints,0
smc_engine,exceptions,4
smc_engine,hold_slack_ns,0.003603
smc_engine,period_ns,0.941
smc_engine,power_mw,35.9507
smc_engine,setup_slack_ns,0.039805
smc_engine,synth_cells,37839
smc_engine,timed_endpoints,23010
smc_engine,wire_length_um,164816
smc_expander,bench_read_latency_max,4
smc_expander,bench_read_latency_min,4
smc_expander,bench_rotation_cordics,1
smc_expander,bench_tone_cycles,495.19
smc_expander,cell_area_um2,5408.25
smc_expander,core_area_um2,11431.9
smc_expander,die_area_um2,11664
smc_expander,excepted_endpoints,0
smc_expander,exceptions,4
smc_expander,hold_slack_ns,0.003288
smc_expander,period_ns,0.941
smc_expander,power_mw,25.2089
smc_expander,setup_slack_ns,0.056705
smc_expander,synth_cells,28926
smc_expander,timed_endpoints,28742
smc_expander,wire_length_um,146362
smc_top,bench_read_latency_max,4
smc_top,bench_read_latency_min,4
smc_top,bench_rotation_cordics,1
smc_top,bench_tone_cycles,495.19
smc_top,cell_area_um2,5231.06
smc_top,core_area_um2,151913
smc_top,die_area_um2,152758
smc_top,excepted_endpoints,434
smc_top,exceptions,22
smc_top,hold_slack_ns,0.000457
smc_top,max_delays_ns,0.941
smc_top,period_ns,0.941
smc_top,power_mw,245.502
smc_top,read_latency_spread,0
smc_top,setup_slack_ns,0.018693
smc_top,synth_cells,20986
smc_top,timed_endpoints,26557
smc_top,tone_interval_x_cordics,495.19
smc_top,wire_length_um,1.08046e+06

name,figure,value
smc_engine,bench_read_latency_max,4
smc_engine,bench_read_latency_min,4
smc_engine,bench_rotation_cordics,1
smc_engine,bench_tone_cycles,495.19
smc_engine,cell_area_um2,5685.22
smc_engine,core_area_um2,11547.7
smc_engine,die_area_um2,11780.9
smc_engine,excepted_endpoints,0
smc_engine,exceptions,4
smc_engine,hold_slack_ns,-0.025312
smc_engine,period_ns,0.941
smc_engine,power_mw,35.0786
smc_engine,setup_slack_ns,0.056616
smc_engine,synth_cells,37839
smc_engine,timed_endpoints,23010
smc_engine,wire_length_um,162638

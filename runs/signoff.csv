name,figure,value
pma_chip,bench_agc_latency_cycles,16
pma_chip,bench_mbist_cycles,20491
pma_chip,bench_profile_latency_cycles,12232
pma_chip,cell_area_um2,1.37362e+06
pma_chip,core_area_um2,4.48694e+06
pma_chip,die_area_um2,7.84e+06
pma_chip,excepted_endpoints,23858
pma_chip,exceptions,35
pma_chip,hold_slack_ns,0.002121
pma_chip,max_delays_ns,62.333
pma_chip,period_ns,8.333
pma_chip,power_mw,87.9865
pma_chip,setup_slack_ns,0.223691
pma_chip,synth_cells,57372
pma_chip,timed_endpoints,100422
pma_chip,wire_length_um,4.58144e+06

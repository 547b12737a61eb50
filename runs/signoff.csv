name,figure,value
pma_chip,bench_agc_latency_cycles,16
pma_chip,bench_mbist_cycles,20491
pma_chip,bench_profile_latency_cycles,12232
pma_chip,cell_area_um2,1.38404e+06
pma_chip,core_area_um2,4.48694e+06
pma_chip,die_area_um2,7.84e+06
pma_chip,excepted_endpoints,28436
pma_chip,exceptions,36
pma_chip,hold_slack_ns,0.048886
pma_chip,max_delays_ns,66.333
pma_chip,period_ns,8.333
pma_chip,power_mw,88.7481
pma_chip,setup_slack_ns,0.172754
pma_chip,synth_cells,57446
pma_chip,timed_endpoints,101860
pma_chip,wire_length_um,4.65523e+06

name,figure,value
giant_pip,bench_prune_cycles,272
giant_pip,cell_area_um2,9700.57
giant_pip,core_area_um2,40422.8
giant_pip,die_area_um2,42214.3
giant_pip,excepted_endpoints,1778
giant_pip,exceptions,16
giant_pip,hold_slack_ns,0.003721
giant_pip,max_delays_ns,0.888
giant_pip,period_ns,0.888
giant_pip,power_mw,53.0981
giant_pip,setup_slack_ns,0.006047
giant_pip,synth_cells,48879
giant_pip,timed_endpoints,54976
giant_pip,wire_length_um,490955

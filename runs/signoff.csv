name,figure,value
pontoon_cie,bench_clocks_per_cluster,2
pontoon_cie,bench_latency_clocks,23
pontoon_cie,cell_area_um2,11538.2
pontoon_cie,core_area_um2,34964.7
pontoon_cie,die_area_um2,35794.2
pontoon_cie,excepted_endpoints,198
pontoon_cie,exceptions,29
pontoon_cie,hold_slack_ns,0.004965
pontoon_cie,max_delays_ns,1
pontoon_cie,multicycles,7
pontoon_cie,period_ns,1
pontoon_cie,power_mw,52.9822
pontoon_cie,setup_slack_ns,0.038718
pontoon_cie,synth_cells,65532
pontoon_cie,timed_endpoints,109323
pontoon_cie,wire_length_um,459340

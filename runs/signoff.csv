name,figure,value
pontoon_cie,bench_clocks_per_cluster,2
pontoon_cie,bench_latency_clocks,23
pontoon_cie,cell_area_um2,11887
pontoon_cie,core_area_um2,34964.7
pontoon_cie,die_area_um2,35794.2
pontoon_cie,excepted_endpoints,288
pontoon_cie,exceptions,30
pontoon_cie,hold_slack_ns,0.008211
pontoon_cie,max_delays_ns,1.5
pontoon_cie,multicycles,7
pontoon_cie,period_ns,1
pontoon_cie,power_mw,53.3846
pontoon_cie,setup_slack_ns,0.028099
pontoon_cie,synth_cells,66051
pontoon_cie,timed_endpoints,109724
pontoon_cie,wire_length_um,472750
pontoon_cie_1100,bench_clocks_per_cluster,2
pontoon_cie_1100,bench_latency_clocks,23
pontoon_cie_1100,cell_area_um2,11870.3
pontoon_cie_1100,core_area_um2,34964.7
pontoon_cie_1100,die_area_um2,35794.2
pontoon_cie_1100,excepted_endpoints,288
pontoon_cie_1100,exceptions,30
pontoon_cie_1100,hold_slack_ns,0.010353
pontoon_cie_1100,max_delays_ns,1.3635
pontoon_cie_1100,multicycles,7
pontoon_cie_1100,period_ns,0.909
pontoon_cie_1100,power_mw,58.4534
pontoon_cie_1100,setup_slack_ns,0.015557
pontoon_cie_1100,synth_cells,66186
pontoon_cie_1100,timed_endpoints,109724
pontoon_cie_1100,wire_length_um,475462
pontoon_cie_1100_metal,bench_clocks_per_cluster,2
pontoon_cie_1100_metal,bench_latency_clocks,23
pontoon_cie_1100_metal,cell_area_um2,11967.8
pontoon_cie_1100_metal,core_area_um2,34964.7
pontoon_cie_1100_metal,die_area_um2,35794.2
pontoon_cie_1100_metal,excepted_endpoints,198
pontoon_cie_1100_metal,exceptions,29
pontoon_cie_1100_metal,hold_slack_ns,0.008722
pontoon_cie_1100_metal,max_delays_ns,0.909
pontoon_cie_1100_metal,multicycles,7
pontoon_cie_1100_metal,period_ns,0.909
pontoon_cie_1100_metal,power_mw,58.7319
pontoon_cie_1100_metal,setup_slack_ns,0.015722
pontoon_cie_1100_metal,synth_cells,67218
pontoon_cie_1100_metal,timed_endpoints,109341
pontoon_cie_1100_metal,wire_length_um,464559
pontoon_cie_1100_spare,bench_clocks_per_cluster,2
pontoon_cie_1100_spare,bench_latency_clocks,23
pontoon_cie_1100_spare,cell_area_um2,11967.8
pontoon_cie_1100_spare,core_area_um2,34964.7
pontoon_cie_1100_spare,die_area_um2,35794.2
pontoon_cie_1100_spare,excepted_endpoints,198
pontoon_cie_1100_spare,exceptions,29
pontoon_cie_1100_spare,hold_slack_ns,0.008722
pontoon_cie_1100_spare,max_delays_ns,0.909
pontoon_cie_1100_spare,multicycles,7
pontoon_cie_1100_spare,period_ns,0.909
pontoon_cie_1100_spare,power_mw,58.7288
pontoon_cie_1100_spare,setup_slack_ns,0.013234
pontoon_cie_1100_spare,synth_cells,67227
pontoon_cie_1100_spare,timed_endpoints,109323
pontoon_cie_1100_spare,wire_length_um,463978
pontoon_cie_eco,bench_clocks_per_cluster,2
pontoon_cie_eco,bench_latency_clocks,23
pontoon_cie_eco,cell_area_um2,11541.6
pontoon_cie_eco,core_area_um2,34964.7
pontoon_cie_eco,die_area_um2,35794.2
pontoon_cie_eco,excepted_endpoints,198
pontoon_cie_eco,exceptions,29
pontoon_cie_eco,hold_slack_ns,0.004972
pontoon_cie_eco,max_delays_ns,1
pontoon_cie_eco,multicycles,7
pontoon_cie_eco,period_ns,1
pontoon_cie_eco,power_mw,52.9872
pontoon_cie_eco,setup_slack_ns,0.038718
pontoon_cie_eco,synth_cells,65375
pontoon_cie_eco,timed_endpoints,109323
pontoon_cie_eco,wire_length_um,459552
pontoon_cie_metal,bench_clocks_per_cluster,2
pontoon_cie_metal,bench_latency_clocks,23
pontoon_cie_metal,cell_area_um2,11715
pontoon_cie_metal,core_area_um2,34964.7
pontoon_cie_metal,die_area_um2,35794.2
pontoon_cie_metal,excepted_endpoints,198
pontoon_cie_metal,exceptions,29
pontoon_cie_metal,hold_slack_ns,0.00577
pontoon_cie_metal,max_delays_ns,1
pontoon_cie_metal,multicycles,7
pontoon_cie_metal,period_ns,1
pontoon_cie_metal,power_mw,52.9935
pontoon_cie_metal,setup_slack_ns,0.038718
pontoon_cie_metal,synth_cells,65371
pontoon_cie_metal,timed_endpoints,109341
pontoon_cie_metal,wire_length_um,461076
pontoon_cie_spare,bench_clocks_per_cluster,2
pontoon_cie_spare,bench_latency_clocks,23
pontoon_cie_spare,cell_area_um2,11715
pontoon_cie_spare,core_area_um2,34964.7
pontoon_cie_spare,die_area_um2,35794.2
pontoon_cie_spare,excepted_endpoints,198
pontoon_cie_spare,exceptions,29
pontoon_cie_spare,hold_slack_ns,0.004955
pontoon_cie_spare,max_delays_ns,1
pontoon_cie_spare,multicycles,7
pontoon_cie_spare,period_ns,1
pontoon_cie_spare,power_mw,52.9903
pontoon_cie_spare,setup_slack_ns,0.038718
pontoon_cie_spare,synth_cells,65375
pontoon_cie_spare,timed_endpoints,109323
pontoon_cie_spare,wire_length_um,460628

name,figure,value
fec_port,bench_partition_latency_cycles,626
fec_port,cell_area_um2,571296
fec_port,core_area_um2,1.88044e+06
fec_port,die_area_um2,1.93959e+06
fec_port,excepted_endpoints,2090
fec_port,exceptions,14
fec_port,hold_slack_ns,0.132984
fec_port,max_delays_ns,20
fec_port,multicycles,3
fec_port,period_ns,5.714
fec_port,power_mw,39.6269
fec_port,setup_slack_ns,0.86543
fec_port,synth_cells,23639
fec_port,timed_endpoints,21413
fec_port,wire_length_um,1.46551e+06
fec_top,bench_decoded_symbols_per_cycle,1
fec_top,bench_top_latency_clk_half,9.5
fec_top,cell_area_um2,948516
fec_top,core_area_um2,1.05226e+07
fec_top,die_area_um2,1.0681e+07
fec_top,excepted_endpoints,4056
fec_top,exceptions,9
fec_top,hold_slack_ns,0.064425
fec_top,max_delays_ns,25.714
fec_top,period_ns,5.714
fec_top,power_mw,177.668
fec_top,setup_slack_ns,0.16764
fec_top,synth_cells,33007
fec_top,timed_endpoints,36701
fec_top,wire_length_um,4.65571e+06
fec_top_eco1,bench_decoded_symbols_per_cycle,1
fec_top_eco1,bench_top_latency_clk_half,9.5
fec_top_eco1,cell_area_um2,912571
fec_top_eco1,core_area_um2,1.05226e+07
fec_top_eco1,die_area_um2,1.0681e+07
fec_top_eco1,excepted_endpoints,3828
fec_top_eco1,exceptions,8
fec_top_eco1,hold_slack_ns,0.043402
fec_top_eco1,max_delays_ns,25.714
fec_top_eco1,period_ns,5.714
fec_top_eco1,power_mw,176.54
fec_top_eco1,setup_slack_ns,0.080657
fec_top_eco1,synth_cells,30793
fec_top_eco1,timed_endpoints,38008
fec_top_eco1,wire_length_um,5.28173e+06

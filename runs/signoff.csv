name,figure,value
fec_port,cell_area_um2,543805
fec_port,core_area_um2,1.77721e+06
fec_port,die_area_um2,1.83472e+06
fec_port,excepted_endpoints,2088
fec_port,exceptions,10
fec_port,hold_slack_ns,0.113226
fec_port,max_delays_ns,20
fec_port,multicycles,3
fec_port,period_ns,5.714
fec_port,power_mw,39.0871
fec_port,setup_slack_ns,0.371244
fec_port,synth_cells,23397
fec_port,timed_endpoints,21441
fec_port,wire_length_um,1.5436e+06
fec_top,bench_decoded_symbols_per_cycle,1
fec_top,bench_top_latency_clk_half,9.5
fec_top,cell_area_um2,905534
fec_top,core_area_um2,9.95222e+06
fec_top,die_area_um2,1.01063e+07
fec_top,excepted_endpoints,3828
fec_top,exceptions,8
fec_top,hold_slack_ns,0.030862
fec_top,max_delays_ns,25.714
fec_top,period_ns,5.714
fec_top,power_mw,175.491
fec_top,setup_slack_ns,0.099333
fec_top,synth_cells,31493
fec_top,timed_endpoints,38008
fec_top,wire_length_um,4.36477e+06

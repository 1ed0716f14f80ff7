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

name,figure,value
dbc_die_port,bench_delta_rate_pct,100
dbc_die_port,bench_grant_latency_cycles,5
dbc_die_port,bench_ingest_latency_cycles,8
dbc_die_port,cell_area_um2,2433.18
dbc_die_port,core_area_um2,11914.2
dbc_die_port,die_area_um2,12159.5
dbc_die_port,excepted_endpoints,0
dbc_die_port,exceptions,4
dbc_die_port,hold_slack_ns,0.011722
dbc_die_port,period_ns,0.943
dbc_die_port,power_mw,23.72
dbc_die_port,setup_slack_ns,0.031341
dbc_die_port,synth_cells,10366
dbc_die_port,timed_endpoints,13294
dbc_die_port,wire_length_um,102916
dbc_top,bench_delta_rate_pct,100
dbc_top,bench_grant_latency_cycles,5
dbc_top,bench_ingest_latency_cycles,8
dbc_top,cell_area_um2,2381.66
dbc_top,core_area_um2,78417
dbc_top,die_area_um2,79162.9
dbc_top,excepted_endpoints,3624
dbc_top,exceptions,10
dbc_top,hold_slack_ns,0.005388
dbc_top,max_delays_ns,12.943
dbc_top,period_ns,0.943
dbc_top,power_mw,147.486
dbc_top,setup_slack_ns,0.001511
dbc_top,synth_cells,10661
dbc_top,timed_endpoints,16574
dbc_top,wire_length_um,298138

name,figure,value
dbc_die_port,bench_delta_rate_pct,100
dbc_die_port,bench_grant_latency_cycles,5
dbc_die_port,bench_ingest_latency_cycles,8
dbc_die_port,cell_area_um2,2432.99
dbc_die_port,core_area_um2,11914.2
dbc_die_port,die_area_um2,12159.5
dbc_die_port,excepted_endpoints,0
dbc_die_port,exceptions,4
dbc_die_port,hold_slack_ns,0.010424
dbc_die_port,period_ns,0.943
dbc_die_port,power_mw,35.7022
dbc_die_port,setup_slack_ns,0.031848
dbc_die_port,synth_cells,10366
dbc_die_port,timed_endpoints,13294
dbc_die_port,wire_length_um,102764

name,figure,value
nassa_tile,bench_latency_cycles,127
nassa_tile,bench_latency_spread_cycles,0
nassa_tile,bench_site_interval_cycles,108
nassa_tile,cell_area_um2,6037.26
nassa_tile,core_area_um2,9980.65
nassa_tile,die_area_um2,10553.6
nassa_tile,excepted_endpoints,0
nassa_tile,exceptions,2
nassa_tile,hold_slack_ns,0.009299
nassa_tile,period_ns,0.889
nassa_tile,power_mw,14.4093
nassa_tile,setup_slack_ns,0.026807
nassa_tile,synth_cells,30576
nassa_tile,timed_endpoints,29202
nassa_tile,wire_length_um,313441

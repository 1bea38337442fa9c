name,figure,value
nassa_dsl,bench_site_interval_cycles,108
nassa_dsl,bench_sites_per_us,124.98
nassa_dsl,cell_area_um2,1533.66
nassa_dsl,core_area_um2,140962
nassa_dsl,die_area_um2,141310
nassa_dsl,excepted_endpoints,860
nassa_dsl,exceptions,8
nassa_dsl,hold_slack_ns,0.008642
nassa_dsl,max_delays_ns,0.889
nassa_dsl,period_ns,0.889
nassa_dsl,power_mw,177.157
nassa_dsl,setup_slack_ns,0.010629
nassa_dsl,synth_cells,5646
nassa_dsl,timed_endpoints,12198
nassa_dsl,wire_length_um,97298.3
nassa_dsl16,bench_site_interval_cycles,108
nassa_dsl16,bench_sites_per_us,166.65
nassa_dsl16,cell_area_um2,1747.59
nassa_dsl16,core_area_um2,187908
nassa_dsl16,die_area_um2,188371
nassa_dsl16,excepted_endpoints,860
nassa_dsl16,exceptions,8
nassa_dsl16,hold_slack_ns,0.003199
nassa_dsl16,max_delays_ns,0.889
nassa_dsl16,period_ns,0.889
nassa_dsl16,power_mw,236.437
nassa_dsl16,setup_slack_ns,0.002163
nassa_dsl16,synth_cells,6004
nassa_dsl16,timed_endpoints,14190
nassa_dsl16,wire_length_um,119373
nassa_dsl_eco1,bench_site_interval_cycles,108
nassa_dsl_eco1,bench_sites_per_us,124.98
nassa_dsl_eco1,cell_area_um2,1526.48
nassa_dsl_eco1,core_area_um2,140962
nassa_dsl_eco1,die_area_um2,141310
nassa_dsl_eco1,excepted_endpoints,860
nassa_dsl_eco1,exceptions,8
nassa_dsl_eco1,hold_slack_ns,0.009132
nassa_dsl_eco1,max_delays_ns,0.889
nassa_dsl_eco1,period_ns,0.889
nassa_dsl_eco1,power_mw,177.156
nassa_dsl_eco1,setup_slack_ns,0.009603
nassa_dsl_eco1,synth_cells,5632
nassa_dsl_eco1,timed_endpoints,12188
nassa_dsl_eco1,wire_length_um,96358.4
nassa_tile,bench_latency_cycles,127
nassa_tile,bench_latency_spread_cycles,0
nassa_tile,bench_site_interval_cycles,108
nassa_tile,cell_area_um2,6005.34
nassa_tile,core_area_um2,9823.89
nassa_tile,die_area_um2,10391.2
nassa_tile,excepted_endpoints,0
nassa_tile,exceptions,2
nassa_tile,hold_slack_ns,0.007805
nassa_tile,period_ns,0.889
nassa_tile,power_mw,14.5541
nassa_tile,setup_slack_ns,0.03106
nassa_tile,synth_cells,30576
nassa_tile,timed_endpoints,29250
nassa_tile,wire_length_um,315411

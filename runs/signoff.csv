name,figure,value
carrier_group,bench_composite_msps,70.008
carrier_group,bench_cycles,17808
carrier_group,bench_latency_cycles,42
carrier_group,cell_area_um2,523431
carrier_group,core_area_um2,1.23496e+06
carrier_group,die_area_um2,1.26425e+06
carrier_group,excepted_endpoints,8724
carrier_group,exceptions,11
carrier_group,hold_slack_ns,0.068619
carrier_group,max_delays_ns,7.142
carrier_group,period_ns,7.142
carrier_group,power_mw,35.8532
carrier_group,setup_slack_ns,0.469035
carrier_group,synth_cells,22673
carrier_group,timed_endpoints,26552
carrier_group,wire_length_um,1.18159e+06
sfb_top,bench_composite_msps,70.008
sfb_top,bench_cycles,17808
sfb_top,bench_latency_cycles,42
sfb_top,cell_area_um2,746145
sfb_top,core_area_um2,9.39365e+06
sfb_top,die_area_um2,9.46765e+06
sfb_top,excepted_endpoints,14282
sfb_top,exceptions,11
sfb_top,hold_slack_ns,0.119653
sfb_top,max_delays_ns,7.142
sfb_top,period_ns,7.142
sfb_top,power_mw,186.435
sfb_top,setup_slack_ns,0.630263
sfb_top,synth_cells,26647
sfb_top,timed_endpoints,39293
sfb_top,wire_length_um,2.65706e+06

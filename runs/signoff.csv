name,figure,value
carrier_group,bench_composite_msps,70.008
carrier_group,bench_cycles,17808
carrier_group,bench_latency_cycles,42
carrier_group,cell_area_um2,515805
carrier_group,core_area_um2,1.23496e+06
carrier_group,die_area_um2,1.26425e+06
carrier_group,excepted_endpoints,8722
carrier_group,exceptions,11
carrier_group,hold_slack_ns,0.068396
carrier_group,max_delays_ns,7.142
carrier_group,period_ns,7.142
carrier_group,power_mw,35.5521
carrier_group,setup_slack_ns,0.65317
carrier_group,synth_cells,22673
carrier_group,timed_endpoints,26550
carrier_group,wire_length_um,1.23975e+06
sfb_top,bench_composite_msps,70.008
sfb_top,bench_cycles,17808
sfb_top,bench_latency_cycles,42
sfb_top,cell_area_um2,722881
sfb_top,core_area_um2,9.39365e+06
sfb_top,die_area_um2,9.46765e+06
sfb_top,excepted_endpoints,14328
sfb_top,exceptions,14
sfb_top,hold_slack_ns,0.092997
sfb_top,max_delays_ns,23.142
sfb_top,period_ns,7.142
sfb_top,power_mw,184.854
sfb_top,setup_slack_ns,0.608158
sfb_top,synth_cells,26647
sfb_top,timed_endpoints,39299
sfb_top,wire_length_um,2.49545e+06

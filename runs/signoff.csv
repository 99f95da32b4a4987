name,figure,value
carrier_group,bench_composite_msps,70.008
carrier_group,bench_cycles,17808
carrier_group,bench_latency_cycles,42
carrier_group,cell_area_um2,506493
carrier_group,core_area_um2,1.20627e+06
carrier_group,die_area_um2,1.22386e+06
carrier_group,excepted_endpoints,17448
carrier_group,exceptions,12
carrier_group,hold_slack_ns,0.0705
carrier_group,max_delays_ns,7.142
carrier_group,period_ns,7.142
carrier_group,power_mw,31.2017
carrier_group,setup_slack_ns,0.634569
carrier_group,synth_cells,20681
carrier_group,timed_endpoints,44377
carrier_group,wire_length_um,1.16723e+06
sfb_top,bench_composite_msps,70.008
sfb_top,bench_cycles,17808
sfb_top,bench_latency_cycles,42
sfb_top,cell_area_um2,728761
sfb_top,core_area_um2,7.13238e+06
sfb_top,die_area_um2,7.19688e+06
sfb_top,excepted_endpoints,26418
sfb_top,exceptions,10
sfb_top,hold_slack_ns,0.060985
sfb_top,max_delays_ns,7.142
sfb_top,period_ns,7.142
sfb_top,power_mw,167.365
sfb_top,setup_slack_ns,0.652585
sfb_top,synth_cells,26458
sfb_top,timed_endpoints,65539
sfb_top,wire_length_um,2.68284e+06
sfb_top_iq_swap,bench_composite_msps,70.008
sfb_top_iq_swap,bench_cycles,17808
sfb_top_iq_swap,bench_latency_cycles,42
sfb_top_iq_swap,cell_area_um2,729501
sfb_top_iq_swap,core_area_um2,7.13238e+06
sfb_top_iq_swap,die_area_um2,7.19688e+06
sfb_top_iq_swap,excepted_endpoints,26428
sfb_top_iq_swap,exceptions,10
sfb_top_iq_swap,hold_slack_ns,0.060985
sfb_top_iq_swap,max_delays_ns,7.142
sfb_top_iq_swap,period_ns,7.142
sfb_top_iq_swap,power_mw,167.412
sfb_top_iq_swap,setup_slack_ns,0.652586
sfb_top_iq_swap,synth_cells,26554
sfb_top_iq_swap,timed_endpoints,65559
sfb_top_iq_swap,wire_length_um,2.68832e+06

name,figure,value
carrier_group,bench_composite_msps,70.008
carrier_group,bench_cycles,17808
carrier_group,bench_latency_cycles,42
carrier_group,cell_area_um2,508005
carrier_group,core_area_um2,1.21389e+06
carrier_group,die_area_um2,1.23153e+06
carrier_group,excepted_endpoints,17528
carrier_group,exceptions,12
carrier_group,hold_slack_ns,0.073294
carrier_group,max_delays_ns,7.142
carrier_group,period_ns,7.142
carrier_group,power_mw,31.0215
carrier_group,setup_slack_ns,0.542053
carrier_group,synth_cells,20983
carrier_group,timed_endpoints,44577
carrier_group,wire_length_um,1.17699e+06
sfb_top,bench_composite_msps,70.008
sfb_top,bench_cycles,17808
sfb_top,bench_latency_cycles,42
sfb_top,cell_area_um2,727270
sfb_top,core_area_um2,7.17247e+06
sfb_top,die_area_um2,7.23715e+06
sfb_top,excepted_endpoints,26554
sfb_top,exceptions,10
sfb_top,hold_slack_ns,0.045643
sfb_top,max_delays_ns,7.142
sfb_top,period_ns,7.142
sfb_top,power_mw,164.968
sfb_top,setup_slack_ns,0.519481
sfb_top,synth_cells,26733
sfb_top,timed_endpoints,65872
sfb_top,wire_length_um,2.61144e+06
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

name,figure,value
hyacinth_cf,bench_latency_margin_cycles,2
hyacinth_cf,bench_results,50
hyacinth_cf,bench_traffic_end_ns,175988
hyacinth_cf,bench_traffic_start_ns,117145
hyacinth_cf,cell_area_um2,1.73366e+06
hyacinth_cf,core_area_um2,3.35297e+06
hyacinth_cf,die_area_um2,3.43514e+06
hyacinth_cf,excepted_endpoints,13118
hyacinth_cf,exceptions,4
hyacinth_cf,hold_slack_ns,0.053426
hyacinth_cf,max_delays_ns,23.6
hyacinth_cf,period_ns,7.27
hyacinth_cf,power_mw,38.8562
hyacinth_cf,setup_slack_ns,0.041933
hyacinth_cf,synth_cells,98244
hyacinth_cf,timed_endpoints,53594
hyacinth_cf,wire_length_um,5.93822e+06
hyacinth_cf_metal1,bench_latency_margin_cycles,2
hyacinth_cf_metal1,bench_results,50
hyacinth_cf_metal1,bench_traffic_end_ns,175988
hyacinth_cf_metal1,bench_traffic_start_ns,117145
hyacinth_cf_metal1,cell_area_um2,1.7708e+06
hyacinth_cf_metal1,core_area_um2,3.35297e+06
hyacinth_cf_metal1,die_area_um2,3.43514e+06
hyacinth_cf_metal1,excepted_endpoints,12578
hyacinth_cf_metal1,exceptions,4
hyacinth_cf_metal1,hold_slack_ns,0.061914
hyacinth_cf_metal1,max_delays_ns,23.6
hyacinth_cf_metal1,period_ns,7.27
hyacinth_cf_metal1,power_mw,106.651
hyacinth_cf_metal1,setup_slack_ns,0.103254
hyacinth_cf_metal1,synth_cells,100278
hyacinth_cf_metal1,timed_endpoints,52945
hyacinth_cf_metal1,wire_length_um,5.67389e+06

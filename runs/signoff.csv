name,figure,value
holyoke_rgm,bench_missed_prbs,0
holyoke_rgm,bench_record_latency_cycles,3031
holyoke_rgm,bench_tag_latency_cycles,16
holyoke_rgm,cell_area_um2,895699
holyoke_rgm,core_area_um2,5.24507e+06
holyoke_rgm,die_area_um2,5.71719e+06
holyoke_rgm,excepted_endpoints,4626
holyoke_rgm,exceptions,39
holyoke_rgm,hold_slack_ns,0.066467
holyoke_rgm,max_delays_ns,8
holyoke_rgm,period_ns,8.138
holyoke_rgm,power_mw,40.1503
holyoke_rgm,setup_slack_ns,0.702451
holyoke_rgm,synth_cells,40563
holyoke_rgm,tag_latency_spread_cycles,0
holyoke_rgm,timed_endpoints,54180
holyoke_rgm,wire_length_um,3.31885e+06
holyoke_rgm-eco,bench_missed_prbs,0
holyoke_rgm-eco,bench_record_latency_cycles,3031
holyoke_rgm-eco,bench_tag_latency_cycles,16
holyoke_rgm-eco,cell_area_um2,752789
holyoke_rgm-eco,core_area_um2,4.71837e+06
holyoke_rgm-eco,die_area_um2,5.16657e+06
holyoke_rgm-eco,excepted_endpoints,4266
holyoke_rgm-eco,exceptions,39
holyoke_rgm-eco,hold_slack_ns,0.058797
holyoke_rgm-eco,max_delays_ns,8
holyoke_rgm-eco,period_ns,8.138
holyoke_rgm-eco,power_mw,35.0472
holyoke_rgm-eco,setup_slack_ns,0.634957
holyoke_rgm-eco,synth_cells,33375
holyoke_rgm-eco,tag_latency_spread_cycles,0
holyoke_rgm-eco,timed_endpoints,47477
holyoke_rgm-eco,wire_length_um,2.82294e+06
holyoke_rgm-eco2,bench_missed_prbs,0
holyoke_rgm-eco2,bench_record_latency_cycles,3031
holyoke_rgm-eco2,bench_tag_latency_cycles,16
holyoke_rgm-eco2,cell_area_um2,754774
holyoke_rgm-eco2,core_area_um2,4.71837e+06
holyoke_rgm-eco2,die_area_um2,5.16657e+06
holyoke_rgm-eco2,excepted_endpoints,4286
holyoke_rgm-eco2,exceptions,39
holyoke_rgm-eco2,hold_slack_ns,0.058797
holyoke_rgm-eco2,max_delays_ns,8
holyoke_rgm-eco2,period_ns,8.138
holyoke_rgm-eco2,power_mw,35.0603
holyoke_rgm-eco2,setup_slack_ns,0.634957
holyoke_rgm-eco2,synth_cells,33401
holyoke_rgm-eco2,tag_latency_spread_cycles,0
holyoke_rgm-eco2,timed_endpoints,47485
holyoke_rgm-eco2,wire_length_um,2.84767e+06
holyoke_rgm_eco,bench_missed_prbs,0
holyoke_rgm_eco,bench_record_latency_cycles,3031
holyoke_rgm_eco,bench_tag_latency_cycles,16
holyoke_rgm_eco,cell_area_um2,895699
holyoke_rgm_eco,core_area_um2,5.24507e+06
holyoke_rgm_eco,die_area_um2,5.71719e+06
holyoke_rgm_eco,excepted_endpoints,4626
holyoke_rgm_eco,exceptions,39
holyoke_rgm_eco,hold_slack_ns,0.066467
holyoke_rgm_eco,max_delays_ns,8
holyoke_rgm_eco,period_ns,8.138
holyoke_rgm_eco,power_mw,40.1504
holyoke_rgm_eco,setup_slack_ns,0.702444
holyoke_rgm_eco,synth_cells,40504
holyoke_rgm_eco,tag_latency_spread_cycles,0
holyoke_rgm_eco,timed_endpoints,54180
holyoke_rgm_eco,wire_length_um,3.32211e+06

name,figure,value
decoupage,bench_latency_ns,212.5
decoupage,bench_line_rate_khz,75.75
decoupage,bench_mbist_cycles,5133
decoupage,cell_area_um2,755297
decoupage,core_area_um2,2.94057e+06
decoupage,core_power_mw,22.2676
decoupage,die_area_um2,7.08648e+06
decoupage,excepted_endpoints,15012
decoupage,exceptions,13
decoupage,hold_slack_ns,0.089411
decoupage,max_delays_ns,8
decoupage,period_ns,8.474
decoupage,power_mw,63.1361
decoupage,setup_slack_ns,0.25722
decoupage,synth_cells,28792
decoupage,timed_endpoints,75205
decoupage,wire_length_um,2.43883e+06
decoupage_1_2,bench_latency_ns,212.5
decoupage_1_2,bench_line_rate_khz,75.75
decoupage_1_2,bench_mbist_cycles,5133
decoupage_1_2,cell_area_um2,789928
decoupage_1_2,core_area_um2,2.94057e+06
decoupage_1_2,die_area_um2,7.08648e+06
decoupage_1_2,excepted_endpoints,14990
decoupage_1_2,exceptions,13
decoupage_1_2,hold_slack_ns,0.051368
decoupage_1_2,max_delays_ns,8
decoupage_1_2,period_ns,8.474
decoupage_1_2,power_mw,81.6728
decoupage_1_2,setup_slack_ns,0.264338
decoupage_1_2,synth_cells,32939
decoupage_1_2,timed_endpoints,74925
decoupage_1_2,wire_length_um,2.50634e+06
decoupage_eco,bench_latency_ns,212.5
decoupage_eco,bench_line_rate_khz,75.75
decoupage_eco,bench_mbist_cycles,5133
decoupage_eco,cell_area_um2,789879
decoupage_eco,core_area_um2,2.94057e+06
decoupage_eco,die_area_um2,7.08648e+06
decoupage_eco,excepted_endpoints,14990
decoupage_eco,exceptions,13
decoupage_eco,hold_slack_ns,0.051368
decoupage_eco,max_delays_ns,8
decoupage_eco,period_ns,8.474
decoupage_eco,power_mw,81.6996
decoupage_eco,setup_slack_ns,0.264192
decoupage_eco,synth_cells,32939
decoupage_eco,timed_endpoints,74925
decoupage_eco,wire_length_um,2.50045e+06

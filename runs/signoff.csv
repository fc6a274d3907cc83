name,figure,value
cci,bench_throughput_msym_s,160
cci,cell_area_um2,2.42364e+06
cci,core_area_um2,4.92363e+06
cci,die_area_um2,4.98436e+06
cci,excepted_endpoints,31942
cci,exceptions,12
cci,hold_slack_ns,0.064387
cci,max_delays_ns,26.25
cci,period_ns,6.25
cci,power_mw,266.881
cci,setup_slack_ns,0.160751
cci,synth_cells,147843
cci,timed_endpoints,96024
cci,wire_length_um,7.32658e+06
cci_eco1,bench_throughput_msym_s,160
cci_eco1,cell_area_um2,2.45524e+06
cci_eco1,core_area_um2,4.83639e+06
cci_eco1,die_area_um2,4.98436e+06
cci_eco1,excepted_endpoints,31918
cci_eco1,exceptions,12
cci_eco1,hold_slack_ns,0.076532
cci_eco1,max_delays_ns,26.25
cci_eco1,period_ns,6.25
cci_eco1,power_mw,275.776
cci_eco1,setup_slack_ns,0.052998
cci_eco1,synth_cells,147721
cci_eco1,timed_endpoints,95951
cci_eco1,wire_length_um,7.86073e+06
cci_strip,bench_throughput_msym_s,160
cci_strip,cell_area_um2,2.47303e+06
cci_strip,core_area_um2,4.62588e+06
cci_strip,die_area_um2,4.68502e+06
cci_strip,excepted_endpoints,31942
cci_strip,exceptions,12
cci_strip,hold_slack_ns,0.091746
cci_strip,max_delays_ns,26.25
cci_strip,period_ns,6.25
cci_strip,power_mw,273.22
cci_strip,setup_slack_ns,0.155768
cci_strip,synth_cells,147843
cci_strip,timed_endpoints,96024
cci_strip,wire_length_um,8.05611e+06
cci_strip_eco1,bench_throughput_msym_s,160
cci_strip_eco1,cell_area_um2,2.47137e+06
cci_strip_eco1,core_area_um2,4.54072e+06
cci_strip_eco1,die_area_um2,4.68502e+06
cci_strip_eco1,excepted_endpoints,31918
cci_strip_eco1,exceptions,12
cci_strip_eco1,hold_slack_ns,0.072702
cci_strip_eco1,max_delays_ns,26.25
cci_strip_eco1,period_ns,6.25
cci_strip_eco1,power_mw,284.645
cci_strip_eco1,setup_slack_ns,0.030122
cci_strip_eco1,synth_cells,147721
cci_strip_eco1,timed_endpoints,95951
cci_strip_eco1,wire_length_um,9.17363e+06

name,figure,value
cci,bench_throughput_msym_s,160
cci,cell_area_um2,2.34619e+06
cci,core_area_um2,4.83639e+06
cci,die_area_um2,4.98436e+06
cci,excepted_endpoints,30046
cci,exceptions,12
cci,hold_slack_ns,0.032162
cci,max_delays_ns,26.25
cci,period_ns,6.25
cci,power_mw,254.198
cci,setup_slack_ns,0.185943
cci,synth_cells,147269
cci,timed_endpoints,90351
cci,wire_length_um,7.18187e+06
cci_strip,bench_throughput_msym_s,160
cci_strip,cell_area_um2,2.37889e+06
cci_strip,core_area_um2,4.54072e+06
cci_strip,die_area_um2,4.68502e+06
cci_strip,excepted_endpoints,30046
cci_strip,exceptions,12
cci_strip,hold_slack_ns,0.068519
cci_strip,max_delays_ns,26.25
cci_strip,period_ns,6.25
cci_strip,power_mw,256.93
cci_strip,setup_slack_ns,0.188145
cci_strip,synth_cells,147269
cci_strip,timed_endpoints,90351
cci_strip,wire_length_um,7.24988e+06

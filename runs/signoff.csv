name,figure,value
cci,bench_throughput_msym_s,160
cci,cell_area_um2,2.42515e+06
cci,core_area_um2,4.83639e+06
cci,die_area_um2,4.98436e+06
cci,excepted_endpoints,30874
cci,exceptions,12
cci,hold_slack_ns,0.06847
cci,max_delays_ns,26.25
cci,period_ns,6.25
cci,power_mw,263.038
cci,setup_slack_ns,0.229647
cci,synth_cells,153021
cci,timed_endpoints,92819
cci,wire_length_um,7.34096e+06
cci_strip,bench_throughput_msym_s,160
cci_strip,cell_area_um2,2.44392e+06
cci_strip,core_area_um2,4.54072e+06
cci_strip,die_area_um2,4.68502e+06
cci_strip,excepted_endpoints,30874
cci_strip,exceptions,12
cci_strip,hold_slack_ns,0.065678
cci_strip,max_delays_ns,26.25
cci_strip,period_ns,6.25
cci_strip,power_mw,269.73
cci_strip,setup_slack_ns,0.207946
cci_strip,synth_cells,153021
cci_strip,timed_endpoints,92819
cci_strip,wire_length_um,8.41299e+06

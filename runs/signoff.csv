name,figure,value
ffe_array,bench_decisions_per_cycle,32
ffe_array,cell_area_um2,2186.62
ffe_array,core_area_um2,59178.1
ffe_array,die_area_um2,59346.4
ffe_array,excepted_endpoints,44
ffe_array,exceptions,12
ffe_array,hold_slack_ns,0.014067
ffe_array,max_delays_ns,0.941
ffe_array,period_ns,0.941
ffe_array,power_mw,72.4448
ffe_array,setup_slack_ns,0.070363
ffe_array,synth_cells,9932
ffe_array,timed_endpoints,12596
ffe_array,wire_length_um,129747
ffe_lane,bench_decisions_per_cycle,32
ffe_lane,cell_area_um2,2100.98
ffe_lane,core_area_um2,3776.34
ffe_lane,die_area_um2,4199.04
ffe_lane,excepted_endpoints,0
ffe_lane,exceptions,2
ffe_lane,hold_slack_ns,0.013857
ffe_lane,period_ns,0.941
ffe_lane,power_mw,8.19284
ffe_lane,setup_slack_ns,0.026391
ffe_lane,synth_cells,12749
ffe_lane,timed_endpoints,8188
ffe_lane,wire_length_um,59354.5

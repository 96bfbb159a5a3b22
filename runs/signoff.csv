name,figure,value
ffe_array,bench_decisions_per_cycle,32
ffe_array,cell_area_um2,2232.14
ffe_array,core_area_um2,59178.1
ffe_array,die_area_um2,59346.4
ffe_array,excepted_endpoints,44
ffe_array,exceptions,12
ffe_array,hold_slack_ns,0.010537
ffe_array,max_delays_ns,0.941
ffe_array,period_ns,0.941
ffe_array,power_mw,57.7232
ffe_array,setup_slack_ns,0.065285
ffe_array,synth_cells,9531
ffe_array,timed_endpoints,12660
ffe_array,wire_length_um,147987
ffe_array-eco,bench_decisions_per_cycle,32
ffe_array-eco,cell_area_um2,2232.14
ffe_array-eco,core_area_um2,59178.1
ffe_array-eco,die_area_um2,59346.4
ffe_array-eco,excepted_endpoints,44
ffe_array-eco,exceptions,12
ffe_array-eco,hold_slack_ns,0.010567
ffe_array-eco,max_delays_ns,0.941
ffe_array-eco,period_ns,0.941
ffe_array-eco,power_mw,57.7223
ffe_array-eco,setup_slack_ns,0.065285
ffe_array-eco,synth_cells,9574
ffe_array-eco,timed_endpoints,12660
ffe_array-eco,wire_length_um,147989
ffe_lane,bench_decisions_per_cycle,32
ffe_lane,cell_area_um2,2167
ffe_lane,core_area_um2,3879.91
ffe_lane,die_area_um2,4199.04
ffe_lane,excepted_endpoints,0
ffe_lane,exceptions,2
ffe_lane,hold_slack_ns,0.012876
ffe_lane,period_ns,0.941
ffe_lane,power_mw,6.60007
ffe_lane,setup_slack_ns,0.033262
ffe_lane,synth_cells,13267
ffe_lane,timed_endpoints,8230
ffe_lane,wire_length_um,66110.3
ffe_lane-eco,bench_decisions_per_cycle,32
ffe_lane-eco,cell_area_um2,2167
ffe_lane-eco,core_area_um2,3879.91
ffe_lane-eco,die_area_um2,4199.04
ffe_lane-eco,excepted_endpoints,0
ffe_lane-eco,exceptions,2
ffe_lane-eco,hold_slack_ns,0.012901
ffe_lane-eco,period_ns,0.941
ffe_lane-eco,power_mw,6.59996
ffe_lane-eco,setup_slack_ns,0.033258
ffe_lane-eco,synth_cells,13127
ffe_lane-eco,timed_endpoints,8232
ffe_lane-eco,wire_length_um,66199

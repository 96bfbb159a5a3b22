name,figure,value
ffe_lane,bench_decisions_per_cycle,32
ffe_lane,cell_area_um2,2019.16
ffe_lane,core_area_um2,3680.72
ffe_lane,die_area_um2,4199.04
ffe_lane,excepted_endpoints,0
ffe_lane,exceptions,2
ffe_lane,hold_slack_ns,0.010117
ffe_lane,period_ns,0.941
ffe_lane,power_mw,7.92964
ffe_lane,setup_slack_ns,0.024704
ffe_lane,synth_cells,12749
ffe_lane,timed_endpoints,8076
ffe_lane,wire_length_um,59353.6

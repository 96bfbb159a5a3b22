name,figure,value
ffe_array,bench_decisions_per_cycle,32
ffe_array,bench_sustained_from_ns,55.2
ffe_array,bench_sustained_to_ns,1962.4
ffe_array,cell_area_um2,2185.06
ffe_array,core_area_um2,59178.1
ffe_array,die_area_um2,59346.4
ffe_array,excepted_endpoints,44
ffe_array,exceptions,12
ffe_array,hold_slack_ns,0.011741
ffe_array,max_delays_ns,0.8
ffe_array,period_ns,0.8
ffe_array,power_mw,102.765
ffe_array,setup_slack_ns,0.022108
ffe_array,synth_cells,9780
ffe_array,timed_endpoints,12738
ffe_array,wire_length_um,132150
ffe_array-eco,bench_decisions_per_cycle,32
ffe_array-eco,cell_area_um2,2181.11
ffe_array-eco,core_area_um2,59178.1
ffe_array-eco,die_area_um2,59346.4
ffe_array-eco,excepted_endpoints,44
ffe_array-eco,exceptions,12
ffe_array-eco,hold_slack_ns,0.014038
ffe_array-eco,max_delays_ns,0.8
ffe_array-eco,period_ns,0.8
ffe_array-eco,power_mw,69.8832
ffe_array-eco,setup_slack_ns,0.023047
ffe_array-eco,synth_cells,9685
ffe_array-eco,timed_endpoints,12738
ffe_array-eco,top_cells_mw,5.81415
ffe_array-eco,wire_length_um,132562
ffe_array_4g25,bench_decisions_per_cycle,32
ffe_array_4g25,bench_sustained_from_ns,64.998
ffe_array_4g25,bench_sustained_to_ns,2310.73
ffe_array_4g25,cell_area_um2,2185.06
ffe_array_4g25,core_area_um2,59178.1
ffe_array_4g25,die_area_um2,59346.4
ffe_array_4g25,excepted_endpoints,44
ffe_array_4g25,exceptions,12
ffe_array_4g25,hold_slack_ns,0.011741
ffe_array_4g25,max_delays_ns,0.941
ffe_array_4g25,period_ns,0.941
ffe_array_4g25,power_mw,87.3123
ffe_array_4g25,setup_slack_ns,0.163107
ffe_array_4g25,synth_cells,9780
ffe_array_4g25,timed_endpoints,12738
ffe_array_4g25,wire_length_um,132150
ffe_array_4g25-eco,bench_decisions_per_cycle,32
ffe_array_4g25-eco,cell_area_um2,2181.11
ffe_array_4g25-eco,core_area_um2,59178.1
ffe_array_4g25-eco,die_area_um2,59346.4
ffe_array_4g25-eco,excepted_endpoints,44
ffe_array_4g25-eco,exceptions,12
ffe_array_4g25-eco,hold_slack_ns,0.014038
ffe_array_4g25-eco,max_delays_ns,0.941
ffe_array_4g25-eco,period_ns,0.941
ffe_array_4g25-eco,power_mw,59.3881
ffe_array_4g25-eco,setup_slack_ns,0.164047
ffe_array_4g25-eco,synth_cells,9685
ffe_array_4g25-eco,timed_endpoints,12738
ffe_array_4g25-eco,top_cells_mw,4.93978
ffe_array_4g25-eco,wire_length_um,132562
ffe_lane,bench_decisions_per_cycle,32
ffe_lane,bench_sustained_from_ns,55.2
ffe_lane,bench_sustained_to_ns,1962.4
ffe_lane,cell_area_um2,2219.94
ffe_lane,core_area_um2,4022.48
ffe_lane,die_area_um2,4199.04
ffe_lane,excepted_endpoints,0
ffe_lane,exceptions,2
ffe_lane,hold_slack_ns,0.014013
ffe_lane,period_ns,0.8
ffe_lane,power_mw,11.9712
ffe_lane,setup_slack_ns,0.0367
ffe_lane,synth_cells,14044
ffe_lane,timed_endpoints,8230
ffe_lane,wire_length_um,67263.8
ffe_lane-eco,bench_decisions_per_cycle,32
ffe_lane-eco,cell_area_um2,2219.94
ffe_lane-eco,core_area_um2,4022.48
ffe_lane-eco,die_area_um2,4199.04
ffe_lane-eco,excepted_endpoints,0
ffe_lane-eco,exceptions,2
ffe_lane-eco,hold_slack_ns,0.014013
ffe_lane-eco,period_ns,0.8
ffe_lane-eco,power_mw,8.00863
ffe_lane-eco,setup_slack_ns,0.037478
ffe_lane-eco,synth_cells,13910
ffe_lane-eco,timed_endpoints,8232
ffe_lane-eco,wire_length_um,67324.1
ffe_lane_4g25,bench_decisions_per_cycle,32
ffe_lane_4g25,bench_sustained_from_ns,64.998
ffe_lane_4g25,bench_sustained_to_ns,2310.73
ffe_lane_4g25,cell_area_um2,2219.94
ffe_lane_4g25,core_area_um2,4022.48
ffe_lane_4g25,die_area_um2,4199.04
ffe_lane_4g25,excepted_endpoints,0
ffe_lane_4g25,exceptions,2
ffe_lane_4g25,hold_slack_ns,0.014013
ffe_lane_4g25,period_ns,0.941
ffe_lane_4g25,power_mw,10.1711
ffe_lane_4g25,setup_slack_ns,0.1777
ffe_lane_4g25,synth_cells,14044
ffe_lane_4g25,timed_endpoints,8230
ffe_lane_4g25,wire_length_um,67263.8
ffe_lane_4g25-eco,bench_decisions_per_cycle,32
ffe_lane_4g25-eco,cell_area_um2,2219.94
ffe_lane_4g25-eco,core_area_um2,4022.48
ffe_lane_4g25-eco,die_area_um2,4199.04
ffe_lane_4g25-eco,excepted_endpoints,0
ffe_lane_4g25-eco,exceptions,2
ffe_lane_4g25-eco,hold_slack_ns,0.014013
ffe_lane_4g25-eco,period_ns,0.941
ffe_lane_4g25-eco,power_mw,6.80605
ffe_lane_4g25-eco,setup_slack_ns,0.178478
ffe_lane_4g25-eco,synth_cells,13910
ffe_lane_4g25-eco,timed_endpoints,8232
ffe_lane_4g25-eco,wire_length_um,67324.1

name,figure,value
sfb,bench_credit_latency,5
sfb,bench_fill_rate,8
sfb,bench_result_latency,7
sfb,bench_search_rate,32
sfb,cell_area_um2,4872.1
sfb,core_area_um2,222522
sfb,die_area_um2,224689
sfb,excepted_endpoints,162
sfb,exceptions,8
sfb,hold_slack_ns,0.003616
sfb,max_delays_ns,12.9523
sfb,period_ns,0.937
sfb,power_mw,308.662
sfb,setup_slack_ns,0.005066
sfb,synth_cells,17490
sfb,timed_endpoints,24127
sfb,wire_length_um,818795
sfb_eco,bench_credit_latency,5
sfb_eco,bench_fill_rate,8
sfb_eco,bench_result_latency,7
sfb_eco,bench_search_rate,32
sfb_eco,cell_area_um2,4872.1
sfb_eco,core_area_um2,222522
sfb_eco,die_area_um2,224689
sfb_eco,eco_changed_cells,541
sfb_eco,excepted_endpoints,162
sfb_eco,exceptions,8
sfb_eco,hold_slack_ns,0.003616
sfb_eco,max_delays_ns,12.909
sfb_eco,period_ns,0.909
sfb_eco,power_mw,313.224
sfb_eco,setup_slack_ns,0.000778
sfb_eco,synth_cells,17490
sfb_eco,timed_endpoints,24127
sfb_eco,wire_length_um,818795
sfb_lane,bench_credit_latency,5
sfb_lane,bench_fill_rate,8
sfb_lane,bench_result_latency,7
sfb_lane,bench_search_rate,32
sfb_lane,cell_area_um2,3872.1
sfb_lane,core_area_um2,17895.4
sfb_lane,die_area_um2,18580.8
sfb_lane,excepted_endpoints,0
sfb_lane,exceptions,2
sfb_lane,hold_slack_ns,0.009465
sfb_lane,period_ns,0.937
sfb_lane,power_mw,36.5483
sfb_lane,setup_slack_ns,0.006186
sfb_lane,synth_cells,24327
sfb_lane,timed_endpoints,19070
sfb_lane,wire_length_um,216208
sfb_lane_eco,bench_credit_latency,5
sfb_lane_eco,bench_fill_rate,8
sfb_lane_eco,bench_result_latency,7
sfb_lane_eco,bench_search_rate,32
sfb_lane_eco,cell_area_um2,3872.1
sfb_lane_eco,core_area_um2,17895.4
sfb_lane_eco,die_area_um2,18580.8
sfb_lane_eco,excepted_endpoints,0
sfb_lane_eco,exceptions,2
sfb_lane_eco,hold_slack_ns,0.009465
sfb_lane_eco,period_ns,0.909
sfb_lane_eco,power_mw,37.041
sfb_lane_eco,setup_slack_ns,0.003126
sfb_lane_eco,synth_cells,24327
sfb_lane_eco,timed_endpoints,19070
sfb_lane_eco,wire_length_um,216208

name,figure,value
sfb_lane,bench_credit_latency,5
sfb_lane,bench_fill_rate,8
sfb_lane,bench_result_latency,7
sfb_lane,bench_search_rate,32
sfb_lane,cell_area_um2,3872.1
sfb_lane,core_area_um2,17895.4
sfb_lane,die_area_um2,18580.8
sfb_lane,excepted_endpoints,0
sfb_lane,exceptions,1
sfb_lane,hold_slack_ns,0.009465
sfb_lane,period_ns,0.937
sfb_lane,power_mw,36.5483
sfb_lane,setup_slack_ns,0.006186
sfb_lane,synth_cells,24327
sfb_lane,timed_endpoints,19070
sfb_lane,wire_length_um,216208

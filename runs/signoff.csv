name,figure,value
gatun_rect,bench_cycles,8250
gatun_rect,bench_cycles_per_pixel,4.4
gatun_rect,bench_workload_from_ns,880551
gatun_rect,bench_workload_to_ns,952285
gatun_rect,cell_area_um2,550689
gatun_rect,core_area_um2,1.06421e+07
gatun_rect,die_area_um2,1.06926e+07
gatun_rect,excepted_endpoints,642
gatun_rect,exceptions,11
gatun_rect,hold_slack_ns,0.083434
gatun_rect,max_delays_ns,8.695
gatun_rect,period_ns,8.695
gatun_rect,power_mw,61.642
gatun_rect,setup_slack_ns,0.815587
gatun_rect,synth_cells,15174
gatun_rect,timed_endpoints,30600
gatun_rect,wire_length_um,4.06633e+06
rect_lane,bench_cycles,8250
rect_lane,bench_cycles_per_pixel,4.4
rect_lane,bench_workload_from_ns,880551
rect_lane,bench_workload_to_ns,952285
rect_lane,cell_area_um2,625937
rect_lane,core_area_um2,1.5172e+06
rect_lane,die_area_um2,1.538e+06
rect_lane,excepted_endpoints,10216
rect_lane,exceptions,6
rect_lane,hold_slack_ns,0.072539
rect_lane,max_delays_ns,8.695
rect_lane,period_ns,8.695
rect_lane,power_mw,11.9459
rect_lane,setup_slack_ns,0.939005
rect_lane,synth_cells,30330
rect_lane,timed_endpoints,31178
rect_lane,wire_length_um,2.11229e+06

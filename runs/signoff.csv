name,figure,value
gatun_rect,bench_cycles,8250
gatun_rect,bench_cycles_per_pixel,4.4
gatun_rect,bench_workload_from_ns,880551
gatun_rect,bench_workload_to_ns,952285
gatun_rect,cell_area_um2,545342
gatun_rect,core_area_um2,1.06498e+07
gatun_rect,die_area_um2,1.07003e+07
gatun_rect,excepted_endpoints,642
gatun_rect,exceptions,11
gatun_rect,hold_slack_ns,0.073294
gatun_rect,max_delays_ns,8.695
gatun_rect,period_ns,8.695
gatun_rect,power_mw,59.6563
gatun_rect,setup_slack_ns,0.358086
gatun_rect,synth_cells,15168
gatun_rect,timed_endpoints,30600
gatun_rect,wire_length_um,4.2753e+06
rect_lane,bench_cycles,8250
rect_lane,bench_cycles_per_pixel,4.4
rect_lane,bench_workload_from_ns,880551
rect_lane,bench_workload_to_ns,952285
rect_lane,cell_area_um2,623350
rect_lane,core_area_um2,1.519e+06
rect_lane,die_area_um2,1.53982e+06
rect_lane,excepted_endpoints,10216
rect_lane,exceptions,6
rect_lane,hold_slack_ns,0.069967
rect_lane,max_delays_ns,8.695
rect_lane,period_ns,8.695
rect_lane,power_mw,11.3949
rect_lane,setup_slack_ns,1.02357
rect_lane,synth_cells,30441
rect_lane,timed_endpoints,31178
rect_lane,wire_length_um,2.08857e+06

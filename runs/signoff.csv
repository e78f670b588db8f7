name,figure,value
gatun_rect,bench_cycles,8250
gatun_rect,bench_cycles_per_pixel,4.4
gatun_rect,bench_workload_from_ns,880551
gatun_rect,bench_workload_to_ns,952285
gatun_rect,cell_area_um2,549193
gatun_rect,core_area_um2,1.06345e+07
gatun_rect,die_area_um2,1.06849e+07
gatun_rect,excepted_endpoints,658
gatun_rect,exceptions,11
gatun_rect,hold_slack_ns,0.075136
gatun_rect,max_delays_ns,8.695
gatun_rect,period_ns,8.695
gatun_rect,power_mw,87.5273
gatun_rect,setup_slack_ns,0.609668
gatun_rect,synth_cells,14632
gatun_rect,timed_endpoints,30653
gatun_rect,wire_length_um,4.17371e+06
gatun_rect_125,bench_cycles,8250
gatun_rect_125,bench_cycles_per_pixel,4.4
gatun_rect_125,bench_workload_from_ns,880648
gatun_rect_125,bench_workload_to_ns,946648
gatun_rect_125,cell_area_um2,539154
gatun_rect_125,core_area_um2,1.06605e+07
gatun_rect_125,die_area_um2,1.0711e+07
gatun_rect_125,excepted_endpoints,658
gatun_rect_125,exceptions,11
gatun_rect_125,hold_slack_ns,0.086862
gatun_rect_125,max_delays_ns,8
gatun_rect_125,period_ns,8
gatun_rect_125,power_mw,94.3539
gatun_rect_125,setup_slack_ns,0.221049
gatun_rect_125,synth_cells,14738
gatun_rect_125,timed_endpoints,30653
gatun_rect_125,wire_length_um,4.17663e+06
rect_lane,bench_cycles,8250
rect_lane,bench_cycles_per_pixel,4.4
rect_lane,bench_workload_from_ns,880551
rect_lane,bench_workload_to_ns,952285
rect_lane,cell_area_um2,624052
rect_lane,core_area_um2,1.51539e+06
rect_lane,die_area_um2,1.53617e+06
rect_lane,excepted_endpoints,10256
rect_lane,exceptions,6
rect_lane,hold_slack_ns,0.081081
rect_lane,max_delays_ns,8.695
rect_lane,period_ns,8.695
rect_lane,power_mw,17.4305
rect_lane,setup_slack_ns,0.385747
rect_lane,synth_cells,30249
rect_lane,timed_endpoints,31214
rect_lane,wire_length_um,2.06869e+06
rect_lane_125,bench_cycles,8250
rect_lane_125,bench_cycles_per_pixel,4.4
rect_lane_125,bench_workload_from_ns,880648
rect_lane_125,bench_workload_to_ns,946648
rect_lane_125,cell_area_um2,629118
rect_lane_125,core_area_um2,1.52153e+06
rect_lane_125,die_area_um2,1.54237e+06
rect_lane_125,excepted_endpoints,10256
rect_lane_125,exceptions,6
rect_lane_125,hold_slack_ns,0.070196
rect_lane_125,max_delays_ns,8
rect_lane_125,period_ns,8
rect_lane_125,power_mw,19.01
rect_lane_125,setup_slack_ns,0.26682
rect_lane_125,synth_cells,30519
rect_lane_125,timed_endpoints,31214
rect_lane_125,wire_length_um,2.06533e+06

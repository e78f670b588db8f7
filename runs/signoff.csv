name,figure,value
gatun_rect,bench_cycles,8250
gatun_rect,bench_cycles_per_pixel,4.4
gatun_rect,bench_workload_from_ns,880551
gatun_rect,bench_workload_to_ns,952285
gatun_rect,cell_area_um2,548580
gatun_rect,core_area_um2,1.06314e+07
gatun_rect,die_area_um2,1.06818e+07
gatun_rect,excepted_endpoints,658
gatun_rect,exceptions,11
gatun_rect,hold_slack_ns,0.060851
gatun_rect,max_delays_ns,8.695
gatun_rect,period_ns,8.695
gatun_rect,power_mw,87.3043
gatun_rect,setup_slack_ns,0.526411
gatun_rect,synth_cells,14635
gatun_rect,timed_endpoints,30622
gatun_rect,wire_length_um,4.15173e+06
gatun_rect_125,bench_cycles,8250
gatun_rect_125,bench_cycles_per_pixel,4.4
gatun_rect_125,bench_workload_from_ns,880648
gatun_rect_125,bench_workload_to_ns,946648
gatun_rect_125,cell_area_um2,540403
gatun_rect_125,core_area_um2,1.06636e+07
gatun_rect_125,die_area_um2,1.07141e+07
gatun_rect_125,excepted_endpoints,658
gatun_rect_125,exceptions,11
gatun_rect_125,hold_slack_ns,0.08064
gatun_rect_125,max_delays_ns,8
gatun_rect_125,period_ns,8
gatun_rect_125,power_mw,94.0208
gatun_rect_125,setup_slack_ns,0.340651
gatun_rect_125,synth_cells,14658
gatun_rect_125,timed_endpoints,30622
gatun_rect_125,wire_length_um,4.22839e+06
gatun_rect_s1480,bench_cycles,8250
gatun_rect_s1480,bench_cycles_per_pixel,4.4
gatun_rect_s1480,bench_workload_from_ns,880551
gatun_rect_s1480,bench_workload_to_ns,952285
gatun_rect_s1480,cell_area_um2,554847
gatun_rect_s1480,core_area_um2,1.03002e+07
gatun_rect_s1480,die_area_um2,1.03534e+07
gatun_rect_s1480,excepted_endpoints,658
gatun_rect_s1480,exceptions,11
gatun_rect_s1480,hold_slack_ns,0.075722
gatun_rect_s1480,max_delays_ns,8.695
gatun_rect_s1480,period_ns,8.695
gatun_rect_s1480,power_mw,86.4518
gatun_rect_s1480,setup_slack_ns,0.910702
gatun_rect_s1480,synth_cells,14576
gatun_rect_s1480,timed_endpoints,30622
gatun_rect_s1480,wire_length_um,4.17134e+06
rect_lane,bench_cycles,8250
rect_lane,bench_cycles_per_pixel,4.4
rect_lane,bench_workload_from_ns,880551
rect_lane,bench_workload_to_ns,952285
rect_lane,cell_area_um2,625984
rect_lane,core_area_um2,1.51467e+06
rect_lane,die_area_um2,1.53544e+06
rect_lane,excepted_endpoints,10256
rect_lane,exceptions,6
rect_lane,hold_slack_ns,0.09057
rect_lane,max_delays_ns,8.695
rect_lane,period_ns,8.695
rect_lane,power_mw,17.3472
rect_lane,setup_slack_ns,0.425491
rect_lane,synth_cells,30166
rect_lane,timed_endpoints,31214
rect_lane,wire_length_um,2.01253e+06
rect_lane_125,bench_cycles,8250
rect_lane_125,bench_cycles_per_pixel,4.4
rect_lane_125,bench_workload_from_ns,880648
rect_lane_125,bench_workload_to_ns,946648
rect_lane_125,cell_area_um2,628817
rect_lane_125,core_area_um2,1.52225e+06
rect_lane_125,die_area_um2,1.5431e+06
rect_lane_125,excepted_endpoints,10256
rect_lane_125,exceptions,6
rect_lane_125,hold_slack_ns,0.047288
rect_lane_125,max_delays_ns,8
rect_lane_125,period_ns,8
rect_lane_125,power_mw,18.8409
rect_lane_125,setup_slack_ns,0.301612
rect_lane_125,synth_cells,30482
rect_lane_125,timed_endpoints,31214
rect_lane_125,wire_length_um,2.08128e+06
rect_lane_s1480,bench_cycles,8250
rect_lane_s1480,bench_cycles_per_pixel,4.4
rect_lane_s1480,bench_workload_from_ns,880551
rect_lane_s1480,bench_workload_to_ns,952285
rect_lane_s1480,cell_area_um2,623667
rect_lane_s1480,core_area_um2,1.51472e+06
rect_lane_s1480,die_area_um2,1.53445e+06
rect_lane_s1480,excepted_endpoints,10256
rect_lane_s1480,exceptions,6
rect_lane_s1480,hold_slack_ns,0.070199
rect_lane_s1480,max_delays_ns,8.695
rect_lane_s1480,period_ns,8.695
rect_lane_s1480,power_mw,17.164
rect_lane_s1480,setup_slack_ns,0.468015
rect_lane_s1480,synth_cells,30166
rect_lane_s1480,timed_endpoints,31214
rect_lane_s1480,wire_length_um,2.05116e+06

name,figure,value
gatun_rect,bench_cycles,8250
gatun_rect,bench_cycles_per_pixel,4.4
gatun_rect,bench_workload_from_ns,880551
gatun_rect,bench_workload_to_ns,952285
gatun_rect,cell_area_um2,542121
gatun_rect,core_area_um2,1.06345e+07
gatun_rect,die_area_um2,1.06849e+07
gatun_rect,excepted_endpoints,658
gatun_rect,exceptions,11
gatun_rect,hold_slack_ns,0.059818
gatun_rect,max_delays_ns,8.695
gatun_rect,period_ns,8.695
gatun_rect,power_mw,85.9555
gatun_rect,setup_slack_ns,0.693691
gatun_rect,synth_cells,14673
gatun_rect,timed_endpoints,30653
gatun_rect,wire_length_um,4.12829e+06
gatun_rect_125,bench_cycles,8250
gatun_rect_125,bench_cycles_per_pixel,4.4
gatun_rect_125,bench_workload_from_ns,880648
gatun_rect_125,bench_workload_to_ns,946648
gatun_rect_125,cell_area_um2,545155
gatun_rect_125,core_area_um2,1.06605e+07
gatun_rect_125,die_area_um2,1.0711e+07
gatun_rect_125,excepted_endpoints,658
gatun_rect_125,exceptions,11
gatun_rect_125,hold_slack_ns,0.1055
gatun_rect_125,max_delays_ns,8
gatun_rect_125,period_ns,8
gatun_rect_125,power_mw,93.1982
gatun_rect_125,setup_slack_ns,0.353163
gatun_rect_125,synth_cells,14695
gatun_rect_125,timed_endpoints,30653
gatun_rect_125,wire_length_um,4.17399e+06
rect_lane,bench_cycles,8250
rect_lane,bench_cycles_per_pixel,4.4
rect_lane,bench_workload_from_ns,880551
rect_lane,bench_workload_to_ns,952285
rect_lane,cell_area_um2,619897
rect_lane,core_area_um2,1.51539e+06
rect_lane,die_area_um2,1.53617e+06
rect_lane,excepted_endpoints,10256
rect_lane,exceptions,6
rect_lane,hold_slack_ns,0.080704
rect_lane,max_delays_ns,8.695
rect_lane,period_ns,8.695
rect_lane,power_mw,17.1752
rect_lane,setup_slack_ns,0.447982
rect_lane,synth_cells,30249
rect_lane,timed_endpoints,31214
rect_lane,wire_length_um,2.06192e+06
rect_lane_125,bench_cycles,8250
rect_lane_125,bench_cycles_per_pixel,4.4
rect_lane_125,bench_workload_from_ns,880648
rect_lane_125,bench_workload_to_ns,946648
rect_lane_125,cell_area_um2,622882
rect_lane_125,core_area_um2,1.52153e+06
rect_lane_125,die_area_um2,1.54237e+06
rect_lane_125,excepted_endpoints,10256
rect_lane_125,exceptions,6
rect_lane_125,hold_slack_ns,0.069138
rect_lane_125,max_delays_ns,8
rect_lane_125,period_ns,8
rect_lane_125,power_mw,18.6954
rect_lane_125,setup_slack_ns,0.399736
rect_lane_125,synth_cells,30519
rect_lane_125,timed_endpoints,31214
rect_lane_125,wire_length_um,2.06406e+06

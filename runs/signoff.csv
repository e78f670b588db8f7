name,figure,value
gatun_rect,bench_cycles,8250
gatun_rect,bench_cycles_per_pixel,4.4
gatun_rect,bench_workload_from_ns,880551
gatun_rect,bench_workload_to_ns,952285
gatun_rect,cell_area_um2,549281
gatun_rect,core_area_um2,1.06345e+07
gatun_rect,die_area_um2,1.06849e+07
gatun_rect,excepted_endpoints,658
gatun_rect,exceptions,11
gatun_rect,hold_slack_ns,0.085558
gatun_rect,max_delays_ns,8.695
gatun_rect,period_ns,8.695
gatun_rect,power_mw,88.2472
gatun_rect,setup_slack_ns,0.686164
gatun_rect,synth_cells,14649
gatun_rect,timed_endpoints,30653
gatun_rect,wire_length_um,4.22711e+06
gatun_rect_125,bench_cycles,8250
gatun_rect_125,bench_cycles_per_pixel,4.4
gatun_rect_125,bench_workload_from_ns,880648
gatun_rect_125,bench_workload_to_ns,946648
gatun_rect_125,cell_area_um2,536827
gatun_rect_125,core_area_um2,1.06605e+07
gatun_rect_125,die_area_um2,1.0711e+07
gatun_rect_125,excepted_endpoints,658
gatun_rect_125,exceptions,11
gatun_rect_125,hold_slack_ns,0.094372
gatun_rect_125,max_delays_ns,8
gatun_rect_125,period_ns,8
gatun_rect_125,power_mw,95.4543
gatun_rect_125,setup_slack_ns,0.188902
gatun_rect_125,synth_cells,14658
gatun_rect_125,timed_endpoints,30653
gatun_rect_125,wire_length_um,4.15587e+06
gatun_rect_125_eco,bench_cycles,8250
gatun_rect_125_eco,bench_cycles_per_pixel,4.4
gatun_rect_125_eco,bench_workload_from_ns,880648
gatun_rect_125_eco,bench_workload_to_ns,946648
gatun_rect_125_eco,cell_area_um2,536827
gatun_rect_125_eco,core_area_um2,1.06605e+07
gatun_rect_125_eco,die_area_um2,1.0711e+07
gatun_rect_125_eco,excepted_endpoints,658
gatun_rect_125_eco,exceptions,11
gatun_rect_125_eco,hold_slack_ns,0.094372
gatun_rect_125_eco,max_delays_ns,8
gatun_rect_125_eco,period_ns,8
gatun_rect_125_eco,power_mw,95.4544
gatun_rect_125_eco,setup_slack_ns,0.188902
gatun_rect_125_eco,synth_cells,14658
gatun_rect_125_eco,timed_endpoints,30653
gatun_rect_125_eco,wire_length_um,4.15587e+06
gatun_rect_eco,bench_cycles,8250
gatun_rect_eco,bench_cycles_per_pixel,4.4
gatun_rect_eco,bench_workload_from_ns,880551
gatun_rect_eco,bench_workload_to_ns,952285
gatun_rect_eco,cell_area_um2,549281
gatun_rect_eco,core_area_um2,1.06345e+07
gatun_rect_eco,die_area_um2,1.06849e+07
gatun_rect_eco,excepted_endpoints,658
gatun_rect_eco,exceptions,11
gatun_rect_eco,hold_slack_ns,0.085558
gatun_rect_eco,max_delays_ns,8.695
gatun_rect_eco,period_ns,8.695
gatun_rect_eco,power_mw,88.2477
gatun_rect_eco,setup_slack_ns,0.686164
gatun_rect_eco,synth_cells,14649
gatun_rect_eco,timed_endpoints,30653
gatun_rect_eco,wire_length_um,4.22711e+06
gatun_rect_s1480,bench_cycles,8250
gatun_rect_s1480,bench_cycles_per_pixel,4.4
gatun_rect_s1480,bench_workload_from_ns,880551
gatun_rect_s1480,bench_workload_to_ns,952285
gatun_rect_s1480,cell_area_um2,553693
gatun_rect_s1480,core_area_um2,1.03002e+07
gatun_rect_s1480,die_area_um2,1.03534e+07
gatun_rect_s1480,excepted_endpoints,658
gatun_rect_s1480,exceptions,11
gatun_rect_s1480,hold_slack_ns,0.10052
gatun_rect_s1480,max_delays_ns,8.695
gatun_rect_s1480,period_ns,8.695
gatun_rect_s1480,power_mw,86.3259
gatun_rect_s1480,setup_slack_ns,0.13821
gatun_rect_s1480,synth_cells,14643
gatun_rect_s1480,timed_endpoints,30653
gatun_rect_s1480,wire_length_um,4.14274e+06
rect_lane,bench_cycles,8250
rect_lane,bench_cycles_per_pixel,4.4
rect_lane,bench_workload_from_ns,880551
rect_lane,bench_workload_to_ns,952285
rect_lane,cell_area_um2,626503
rect_lane,core_area_um2,1.51539e+06
rect_lane,die_area_um2,1.53617e+06
rect_lane,excepted_endpoints,10256
rect_lane,exceptions,6
rect_lane,hold_slack_ns,0.060736
rect_lane,max_delays_ns,8.695
rect_lane,period_ns,8.695
rect_lane,power_mw,17.6299
rect_lane,setup_slack_ns,0.562036
rect_lane,synth_cells,30249
rect_lane,timed_endpoints,31214
rect_lane,wire_length_um,2.07659e+06
rect_lane_125,bench_cycles,8250
rect_lane_125,bench_cycles_per_pixel,4.4
rect_lane_125,bench_workload_from_ns,880648
rect_lane_125,bench_workload_to_ns,946648
rect_lane_125,cell_area_um2,632576
rect_lane_125,core_area_um2,1.52153e+06
rect_lane_125,die_area_um2,1.54237e+06
rect_lane_125,excepted_endpoints,10256
rect_lane_125,exceptions,6
rect_lane_125,hold_slack_ns,0.059371
rect_lane_125,max_delays_ns,8
rect_lane_125,period_ns,8
rect_lane_125,power_mw,19.1187
rect_lane_125,setup_slack_ns,0.424653
rect_lane_125,synth_cells,30519
rect_lane_125,timed_endpoints,31214
rect_lane_125,wire_length_um,2.07051e+06
rect_lane_125_eco,bench_cycles,8250
rect_lane_125_eco,bench_cycles_per_pixel,4.4
rect_lane_125_eco,bench_workload_from_ns,880648
rect_lane_125_eco,bench_workload_to_ns,946648
rect_lane_125_eco,cell_area_um2,632576
rect_lane_125_eco,core_area_um2,1.52153e+06
rect_lane_125_eco,die_area_um2,1.54237e+06
rect_lane_125_eco,excepted_endpoints,10256
rect_lane_125_eco,exceptions,6
rect_lane_125_eco,hold_slack_ns,0.059371
rect_lane_125_eco,max_delays_ns,8
rect_lane_125_eco,period_ns,8
rect_lane_125_eco,power_mw,19.1188
rect_lane_125_eco,setup_slack_ns,0.424644
rect_lane_125_eco,synth_cells,30482
rect_lane_125_eco,timed_endpoints,31214
rect_lane_125_eco,wire_length_um,2.07075e+06
rect_lane_eco,bench_cycles,8250
rect_lane_eco,bench_cycles_per_pixel,4.4
rect_lane_eco,bench_workload_from_ns,880551
rect_lane_eco,bench_workload_to_ns,952285
rect_lane_eco,cell_area_um2,626503
rect_lane_eco,core_area_um2,1.51539e+06
rect_lane_eco,die_area_um2,1.53617e+06
rect_lane_eco,excepted_endpoints,10256
rect_lane_eco,exceptions,6
rect_lane_eco,hold_slack_ns,0.060736
rect_lane_eco,max_delays_ns,8.695
rect_lane_eco,period_ns,8.695
rect_lane_eco,power_mw,17.63
rect_lane_eco,setup_slack_ns,0.562011
rect_lane_eco,synth_cells,30166
rect_lane_eco,timed_endpoints,31214
rect_lane_eco,wire_length_um,2.07678e+06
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

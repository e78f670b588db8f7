name,figure,value
rect_lane,bench_cycles,8281
rect_lane,bench_cycles_per_pixel,4.41
rect_lane,bench_workload_from_ns,880551
rect_lane,bench_workload_to_ns,952555
rect_lane,cell_area_um2,628555
rect_lane,core_area_um2,1.61541e+06
rect_lane,die_area_um2,1.63722e+06
rect_lane,excepted_endpoints,10216
rect_lane,exceptions,6
rect_lane,hold_slack_ns,0.083461
rect_lane,max_delays_ns,8.695
rect_lane,period_ns,8.695
rect_lane,power_mw,11.5328
rect_lane,setup_slack_ns,0.911924
rect_lane,synth_cells,30580
rect_lane,timed_endpoints,31178
rect_lane,wire_length_um,2.03597e+06

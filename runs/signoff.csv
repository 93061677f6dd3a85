name,figure,value
lane,bench_bank_read_latency_cycles,6
lane,bench_lane_frame_cycles,393
lane,bench_traffic_end_ns,5.81731e+06
lane,bench_traffic_start_ns,3.56731e+06
lane,cell_area_um2,215208
lane,core_area_um2,268459
lane,die_area_um2,277422
lane,excepted_endpoints,0
lane,exceptions,3
lane,hold_slack_ns,0.002683
lane,period_ns,9.76562
lane,power_mw,4.25274
lane,setup_slack_ns,0.428523
lane,synth_cells,9332
lane,timed_endpoints,7550
lane,wire_length_um,510866
oleander,bench_bank_read_latency_cycles,6
oleander,bench_lane_frame_cycles,393
oleander,bench_traffic_end_ns,5.81731e+06
oleander,bench_traffic_start_ns,3.56731e+06
oleander,cell_area_um2,527559
oleander,core_area_um2,8.71217e+06
oleander,die_area_um2,1.35056e+07
oleander,excepted_endpoints,391
oleander,exceptions,22
oleander,hold_slack_ns,0.010869
oleander,max_delays_ns,29.7656
oleander,period_ns,9.76562
oleander,power_mw,32.8707
oleander,setup_slack_ns,0.055633
oleander,synth_cells,17834
oleander,timed_endpoints,18776
oleander,wire_length_um,6.15411e+06
oleander_eco1,bench_bank_read_latency_cycles,6
oleander_eco1,bench_lane_frame_cycles,393
oleander_eco1,bench_traffic_end_ns,5.81731e+06
oleander_eco1,bench_traffic_start_ns,3.56731e+06
oleander_eco1,cell_area_um2,533931
oleander_eco1,core_area_um2,8.71217e+06
oleander_eco1,die_area_um2,1.35056e+07
oleander_eco1,excepted_endpoints,417
oleander_eco1,exceptions,22
oleander_eco1,hold_slack_ns,0.01233
oleander_eco1,max_delays_ns,29.7656
oleander_eco1,period_ns,9.76562
oleander_eco1,power_mw,32.9972
oleander_eco1,setup_slack_ns,0.051087
oleander_eco1,synth_cells,18173
oleander_eco1,timed_endpoints,18876
oleander_eco1,wire_length_um,6.17538e+06

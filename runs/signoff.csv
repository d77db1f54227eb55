name,figure,value
width_gap_checker,bench_cycles,196296
width_gap_checker,bench_line_rate_khz,110.1
width_gap_checker,bench_traffic_end_ns,1.63593e+06
width_gap_checker,bench_traffic_start_ns,187.5
width_gap_checker,cell_area_um2,1.504e+06
width_gap_checker,core_area_um2,4.24551e+06
width_gap_checker,die_area_um2,4.33792e+06
width_gap_checker,excepted_endpoints,296
width_gap_checker,exceptions,20
width_gap_checker,hold_slack_ns,0.104501
width_gap_checker,max_delays_ns,8.333
width_gap_checker,period_ns,8.333
width_gap_checker,power_mw,41.859
width_gap_checker,setup_slack_ns,0.636665
width_gap_checker,synth_cells,61972
width_gap_checker,timed_endpoints,54330
width_gap_checker,wire_length_um,5.32065e+06
width_gap_checker_eco,bench_cycles,196296
width_gap_checker_eco,bench_line_rate_khz,110.1
width_gap_checker_eco,bench_traffic_end_ns,1.63593e+06
width_gap_checker_eco,bench_traffic_start_ns,187.5
width_gap_checker_eco,cell_area_um2,1.5054e+06
width_gap_checker_eco,core_area_um2,4.24551e+06
width_gap_checker_eco,die_area_um2,4.33792e+06
width_gap_checker_eco,eco_touched_pct,0.215785
width_gap_checker_eco,excepted_endpoints,296
width_gap_checker_eco,exceptions,20
width_gap_checker_eco,hold_slack_ns,0.084501
width_gap_checker_eco,max_delays_ns,8.333
width_gap_checker_eco,period_ns,8.333
width_gap_checker_eco,power_mw,41.8656
width_gap_checker_eco,setup_slack_ns,0.636665
width_gap_checker_eco,synth_cells,61972
width_gap_checker_eco,timed_endpoints,54330
width_gap_checker_eco,wire_length_um,5.32511e+06
width_gap_checker_metal,bench_cycles,196296
width_gap_checker_metal,bench_line_rate_khz,110.1
width_gap_checker_metal,bench_traffic_end_ns,1.63593e+06
width_gap_checker_metal,bench_traffic_start_ns,187.5
width_gap_checker_metal,cell_area_um2,1.504e+06
width_gap_checker_metal,core_area_um2,4.24551e+06
width_gap_checker_metal,die_area_um2,4.33792e+06
width_gap_checker_metal,excepted_endpoints,296
width_gap_checker_metal,exceptions,20
width_gap_checker_metal,hold_slack_ns,0.105626
width_gap_checker_metal,max_delays_ns,8.333
width_gap_checker_metal,period_ns,8.333
width_gap_checker_metal,power_mw,41.8751
width_gap_checker_metal,setup_slack_ns,0.25092
width_gap_checker_metal,synth_cells,62140
width_gap_checker_metal,timed_endpoints,54352
width_gap_checker_metal,wire_length_um,5.34309e+06

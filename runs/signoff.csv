name,figure,value
width_gap_checker,bench_cycles,196294
width_gap_checker,bench_line_rate_khz,110.1
width_gap_checker,bench_traffic_end_ns,1.63591e+06
width_gap_checker,bench_traffic_start_ns,187.5
width_gap_checker,cell_area_um2,1.49629e+06
width_gap_checker,core_area_um2,4.24551e+06
width_gap_checker,die_area_um2,4.33792e+06
width_gap_checker,excepted_endpoints,296
width_gap_checker,exceptions,19
width_gap_checker,hold_slack_ns,0.095885
width_gap_checker,max_delays_ns,8.333
width_gap_checker,period_ns,8.333
width_gap_checker,power_mw,41.353
width_gap_checker,setup_slack_ns,0.815657
width_gap_checker,synth_cells,62631
width_gap_checker,timed_endpoints,65529
width_gap_checker,wire_length_um,5.50211e+06
width_gap_checker_eco,bench_cycles,196294
width_gap_checker_eco,bench_line_rate_khz,110.1
width_gap_checker_eco,bench_traffic_end_ns,1.63591e+06
width_gap_checker_eco,bench_traffic_start_ns,187.5
width_gap_checker_eco,cell_area_um2,1.49645e+06
width_gap_checker_eco,core_area_um2,4.24551e+06
width_gap_checker_eco,die_area_um2,4.33792e+06
width_gap_checker_eco,eco_touched_pct,0.0236712
width_gap_checker_eco,excepted_endpoints,296
width_gap_checker_eco,exceptions,19
width_gap_checker_eco,hold_slack_ns,0.075885
width_gap_checker_eco,max_delays_ns,8.333
width_gap_checker_eco,period_ns,8.333
width_gap_checker_eco,power_mw,41.3532
width_gap_checker_eco,setup_slack_ns,0.815862
width_gap_checker_eco,synth_cells,62631
width_gap_checker_eco,timed_endpoints,65529
width_gap_checker_eco,wire_length_um,5.50193e+06
width_gap_checker_metal,bench_cycles,196294
width_gap_checker_metal,bench_line_rate_khz,110.1
width_gap_checker_metal,bench_traffic_end_ns,1.63591e+06
width_gap_checker_metal,bench_traffic_start_ns,187.5
width_gap_checker_metal,cell_area_um2,1.49629e+06
width_gap_checker_metal,core_area_um2,4.24551e+06
width_gap_checker_metal,die_area_um2,4.33792e+06
width_gap_checker_metal,excepted_endpoints,296
width_gap_checker_metal,exceptions,19
width_gap_checker_metal,hold_slack_ns,0.096147
width_gap_checker_metal,max_delays_ns,8.333
width_gap_checker_metal,period_ns,8.333
width_gap_checker_metal,power_mw,41.3643
width_gap_checker_metal,setup_slack_ns,0.63383
width_gap_checker_metal,synth_cells,62871
width_gap_checker_metal,timed_endpoints,65549
width_gap_checker_metal,wire_length_um,5.52692e+06

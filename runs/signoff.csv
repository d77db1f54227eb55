name,figure,value
width_gap_checker,bench_cycles,196296
width_gap_checker,bench_line_rate_khz,110.1
width_gap_checker,bench_traffic_end_ns,1.63593e+06
width_gap_checker,bench_traffic_start_ns,187.5
width_gap_checker,cell_area_um2,1.49171e+06
width_gap_checker,core_area_um2,4.24551e+06
width_gap_checker,die_area_um2,4.33792e+06
width_gap_checker,excepted_endpoints,300
width_gap_checker,exceptions,20
width_gap_checker,hold_slack_ns,0.096998
width_gap_checker,max_delays_ns,8.333
width_gap_checker,period_ns,8.333
width_gap_checker,power_mw,41.0213
width_gap_checker,setup_slack_ns,0.825382
width_gap_checker,synth_cells,62165
width_gap_checker,timed_endpoints,53730
width_gap_checker,wire_length_um,5.27225e+06
width_gap_checker_eco,bench_cycles,196296
width_gap_checker_eco,bench_line_rate_khz,110.1
width_gap_checker_eco,bench_traffic_end_ns,1.63593e+06
width_gap_checker_eco,bench_traffic_start_ns,187.5
width_gap_checker_eco,cell_area_um2,1.49179e+06
width_gap_checker_eco,core_area_um2,4.24551e+06
width_gap_checker_eco,die_area_um2,4.33792e+06
width_gap_checker_eco,eco_touched_pct,0.0153596
width_gap_checker_eco,excepted_endpoints,300
width_gap_checker_eco,exceptions,20
width_gap_checker_eco,hold_slack_ns,0.079188
width_gap_checker_eco,max_delays_ns,8.333
width_gap_checker_eco,period_ns,8.333
width_gap_checker_eco,power_mw,41.0215
width_gap_checker_eco,setup_slack_ns,0.825382
width_gap_checker_eco,synth_cells,62165
width_gap_checker_eco,timed_endpoints,53730
width_gap_checker_eco,wire_length_um,5.2723e+06
width_gap_checker_metal,bench_cycles,196296
width_gap_checker_metal,bench_line_rate_khz,110.1
width_gap_checker_metal,bench_traffic_end_ns,1.63593e+06
width_gap_checker_metal,bench_traffic_start_ns,187.5
width_gap_checker_metal,cell_area_um2,1.49171e+06
width_gap_checker_metal,core_area_um2,4.24551e+06
width_gap_checker_metal,die_area_um2,4.33792e+06
width_gap_checker_metal,excepted_endpoints,300
width_gap_checker_metal,exceptions,20
width_gap_checker_metal,hold_slack_ns,0.097543
width_gap_checker_metal,max_delays_ns,8.333
width_gap_checker_metal,period_ns,8.333
width_gap_checker_metal,power_mw,41.0304
width_gap_checker_metal,setup_slack_ns,0.826692
width_gap_checker_metal,synth_cells,62409
width_gap_checker_metal,timed_endpoints,53750
width_gap_checker_metal,wire_length_um,5.28854e+06

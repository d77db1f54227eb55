name,figure,value
width_gap_checker,bench_cycles,196401
width_gap_checker,bench_line_rate_khz,110.1
width_gap_checker,bench_traffic_end_ns,1.6368e+06
width_gap_checker,bench_traffic_start_ns,187.5
width_gap_checker,cell_area_um2,1.4948e+06
width_gap_checker,core_area_um2,4.24551e+06
width_gap_checker,die_area_um2,4.33792e+06
width_gap_checker,excepted_endpoints,296
width_gap_checker,exceptions,20
width_gap_checker,hold_slack_ns,0.09083
width_gap_checker,max_delays_ns,8.333
width_gap_checker,period_ns,8.333
width_gap_checker,power_mw,42.2934
width_gap_checker,setup_slack_ns,0.793426
width_gap_checker,synth_cells,62138
width_gap_checker,timed_endpoints,54060
width_gap_checker,wire_length_um,5.401e+06
width_gap_checker_eco,bench_cycles,196401
width_gap_checker_eco,bench_line_rate_khz,110.1
width_gap_checker_eco,bench_traffic_end_ns,1.6368e+06
width_gap_checker_eco,bench_traffic_start_ns,187.5
width_gap_checker_eco,cell_area_um2,1.495e+06
width_gap_checker_eco,core_area_um2,4.24551e+06
width_gap_checker_eco,die_area_um2,4.33792e+06
width_gap_checker_eco,eco_touched_pct,0.0326176
width_gap_checker_eco,excepted_endpoints,296
width_gap_checker_eco,exceptions,20
width_gap_checker_eco,hold_slack_ns,0.07083
width_gap_checker_eco,max_delays_ns,8.333
width_gap_checker_eco,period_ns,8.333
width_gap_checker_eco,power_mw,42.2935
width_gap_checker_eco,setup_slack_ns,0.793426
width_gap_checker_eco,synth_cells,62138
width_gap_checker_eco,timed_endpoints,54060
width_gap_checker_eco,wire_length_um,5.40101e+06

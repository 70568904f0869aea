name,figure,value
stap,bench_capacity_cycles_per_problem,637.5
stap,bench_cycles_per_problem,1024
stap,bench_cycles_per_problem_frame5_back_to_back,1024
stap,bench_cycles_per_problem_frame5_with_gap,1024
stap,bench_cycles_per_problem_frame6_back_to_back,1024
stap,bench_cycles_per_problem_frame6_with_gap,1024
stap,bench_cycles_per_problem_frame7_back_to_back,1024
stap,bench_cycles_per_problem_frame7_with_gap,1024
stap,bench_power_from_ns,7185.1
stap,bench_power_to_ns,19682
stap,cell_area_um2,7312.32
stap,core_area_um2,28419.6
stap,die_area_um2,29167.5
stap,excepted_endpoints,16
stap,exceptions,7
stap,hold_slack_ns,0.011566
stap,max_delays_ns,13.051
stap,period_ns,1.017
stap,power_mw,62.2395
stap,setup_slack_ns,0.006526
stap,synth_cells,37115
stap,timed_endpoints,38469
stap,wire_length_um,406792
stap_cov_lane,bench_capacity_cycles_per_problem,637.5
stap_cov_lane,bench_cycles_per_problem,1024
stap_cov_lane,bench_power_from_ns,7185.1
stap_cov_lane,bench_power_to_ns,19682
stap_cov_lane,cell_area_um2,1739.44
stap_cov_lane,core_area_um2,2465.42
stap_cov_lane,die_area_um2,2684.59
stap_cov_lane,excepted_endpoints,0
stap_cov_lane,exceptions,2
stap_cov_lane,hold_slack_ns,0.009477
stap_cov_lane,period_ns,1.017
stap_cov_lane,power_mw,2.16481
stap_cov_lane,setup_slack_ns,0.02575
stap_cov_lane,synth_cells,7258
stap_cov_lane,timed_endpoints,10148
stap_cov_lane,wire_length_um,45582.4
stap_refused,bench_capacity_cycles_per_problem,643.4
stap_refused,bench_cycles_per_problem,1024
stap_refused,bench_cycles_per_problem_frame5_back_to_back,1024
stap_refused,bench_cycles_per_problem_frame5_with_gap,1024
stap_refused,bench_cycles_per_problem_frame6_back_to_back,1024
stap_refused,bench_cycles_per_problem_frame6_with_gap,1024
stap_refused,bench_cycles_per_problem_frame7_back_to_back,1024
stap_refused,bench_cycles_per_problem_frame7_with_gap,1024
stap_refused,bench_power_from_ns,7195.3
stap_refused,bench_power_to_ns,19692.2
stap_refused,cell_area_um2,7312.32
stap_refused,core_area_um2,28419.6
stap_refused,die_area_um2,29167.5
stap_refused,excepted_endpoints,16
stap_refused,exceptions,7
stap_refused,hold_slack_ns,0.004211
stap_refused,max_delays_ns,13.051
stap_refused,period_ns,1.017
stap_refused,power_mw,61.7428
stap_refused,setup_slack_ns,0.01353
stap_refused,synth_cells,37530
stap_refused,timed_endpoints,38523
stap_refused,wire_length_um,406359

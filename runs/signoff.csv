name,figure,value
barinas_ltm,arrival_ratio_FF_SS,0.649241
barinas_ltm,arrival_ratio_TT_SS,0.776071
barinas_ltm,bench_lanes,2
barinas_ltm,bench_pixel_latency,14
barinas_ltm,bench_solve_cycles,18383
barinas_ltm,cell_area_um2,14491.7
barinas_ltm,core_area_um2,40744.7
barinas_ltm,die_area_um2,43133.5
barinas_ltm,excepted_endpoints,0
barinas_ltm,exceptions,1
barinas_ltm,hold_slack_ns,0.013954
barinas_ltm,insertion_from_plan_ps,2.02678
barinas_ltm,period_ns,1
barinas_ltm,power_mw,81.8037
barinas_ltm,setup_slack_ns,0.041708
barinas_ltm,solve_lane_cycles,36766
barinas_ltm,synth_cells,80922
barinas_ltm,timed_endpoints,76251
barinas_ltm,wire_length_um,1.03573e+06
barinas_ltm_eco,bench_lanes,2
barinas_ltm_eco,bench_pixel_latency,14
barinas_ltm_eco,bench_solve_cycles,18383
barinas_ltm_eco,cell_area_um2,14878.1
barinas_ltm_eco,core_area_um2,40744.7
barinas_ltm_eco,die_area_um2,43133.5
barinas_ltm_eco,excepted_endpoints,0
barinas_ltm_eco,exceptions,2
barinas_ltm_eco,hold_slack_ns,0.010417
barinas_ltm_eco,period_ns,1
barinas_ltm_eco,power_mw,89.5696
barinas_ltm_eco,setup_slack_ns,0.027846
barinas_ltm_eco,solve_lane_cycles,36766
barinas_ltm_eco,synth_cells,80791
barinas_ltm_eco,timed_endpoints,60985
barinas_ltm_eco,wire_length_um,1.04554e+06

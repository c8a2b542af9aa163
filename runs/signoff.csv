name,figure,value
dawson_acq,bench_lanes,20
dawson_acq,bench_pass_cycles,17664
dawson_acq,cell_area_um2,9155.5
dawson_acq,core_area_um2,26001.5
dawson_acq,die_area_um2,26745.4
dawson_acq,excepted_endpoints,80
dawson_acq,exceptions,26
dawson_acq,hold_slack_ns,0.010091
dawson_acq,max_delays_ns,1
dawson_acq,pass_cycles_over_plan,0
dawson_acq,period_ns,1
dawson_acq,power_mw,73.1518
dawson_acq,setup_slack_ns,0.031463
dawson_acq,synth_cells,42954
dawson_acq,timed_endpoints,61502
dawson_acq,wire_length_um,616980
dawson_acq-eco,bench_lanes,20
dawson_acq-eco,bench_pass_cycles,17664
dawson_acq-eco,cell_area_um2,9185.08
dawson_acq-eco,core_area_um2,26001.5
dawson_acq-eco,die_area_um2,26745.4
dawson_acq-eco,excepted_endpoints,80
dawson_acq-eco,exceptions,26
dawson_acq-eco,hold_slack_ns,0.008908
dawson_acq-eco,max_delays_ns,1
dawson_acq-eco,pass_cycles_over_plan,0
dawson_acq-eco,period_ns,1
dawson_acq-eco,power_mw,73.2515
dawson_acq-eco,setup_slack_ns,0.01576
dawson_acq-eco,synth_cells,53551
dawson_acq-eco,timed_endpoints,61502
dawson_acq-eco,wire_length_um,617418
dawson_acq_g11,bench_lanes,20
dawson_acq_g11,bench_pass_cycles,17664
dawson_acq_g11,cell_area_um2,9290.24
dawson_acq_g11,core_area_um2,26001.5
dawson_acq_g11,die_area_um2,26745.4
dawson_acq_g11,excepted_endpoints,80
dawson_acq_g11,exceptions,26
dawson_acq_g11,hold_slack_ns,0.011746
dawson_acq_g11,max_delays_ns,0.908
dawson_acq_g11,pass_cycles_over_plan,0
dawson_acq_g11,pass_time_ns,16038.9
dawson_acq_g11,period_ns,0.908
dawson_acq_g11,power_mw,80.5737
dawson_acq_g11,setup_slack_ns,0.021849
dawson_acq_g11,synth_cells,44254
dawson_acq_g11,timed_endpoints,61502
dawson_acq_g11,wire_length_um,635270
dawson_acq_l16,bench_lanes,16
dawson_acq_l16,bench_pass_cycles,17408
dawson_acq_l16,cell_area_um2,8135.8
dawson_acq_l16,core_area_um2,23996
dawson_acq_l16,die_area_um2,24712.4
dawson_acq_l16,excepted_endpoints,80
dawson_acq_l16,exceptions,26
dawson_acq_l16,hold_slack_ns,0.011811
dawson_acq_l16,max_delays_ns,1
dawson_acq_l16,pass_cycles_over_plan,0
dawson_acq_l16,pass_time_ns,17408
dawson_acq_l16,period_ns,1
dawson_acq_l16,power_mw,72.476
dawson_acq_l16,setup_slack_ns,0.039706
dawson_acq_l16,synth_cells,37659
dawson_acq_l16,timed_endpoints,52958
dawson_acq_l16,wire_length_um,564570
dawson_acq_lp,bench_lanes,20
dawson_acq_lp,bench_pass_cycles,17664
dawson_acq_lp,cell_area_um2,9326.81
dawson_acq_lp,core_area_um2,26001.5
dawson_acq_lp,die_area_um2,26745.4
dawson_acq_lp,excepted_endpoints,80
dawson_acq_lp,exceptions,26
dawson_acq_lp,hold_slack_ns,0.012898
dawson_acq_lp,max_delays_ns,1
dawson_acq_lp,pass_cycles_over_plan,0
dawson_acq_lp,pass_time_ns,17664
dawson_acq_lp,period_ns,1
dawson_acq_lp,power_mw,36.7401
dawson_acq_lp,setup_slack_ns,0.031611
dawson_acq_lp,synth_cells,43564
dawson_acq_lp,timed_endpoints,61530
dawson_acq_lp,wire_length_um,624389

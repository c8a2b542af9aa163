name,figure,value
dawson_acq,bench_lanes,20
dawson_acq,bench_pass_cycles,17664
dawson_acq,cell_area_um2,9203.01
dawson_acq,core_area_um2,26001.5
dawson_acq,die_area_um2,26745.4
dawson_acq,excepted_endpoints,72
dawson_acq,exceptions,26
dawson_acq,hold_slack_ns,0.003321
dawson_acq,max_delays_ns,1
dawson_acq,pass_cycles_over_plan,0
dawson_acq,period_ns,1
dawson_acq,power_mw,73.4875
dawson_acq,setup_slack_ns,0.041046
dawson_acq,synth_cells,43123
dawson_acq,timed_endpoints,61482
dawson_acq,wire_length_um,656974
dawson_acq-eco,bench_lanes,20
dawson_acq-eco,bench_pass_cycles,17664
dawson_acq-eco,cell_area_um2,9229.33
dawson_acq-eco,core_area_um2,26001.5
dawson_acq-eco,die_area_um2,26745.4
dawson_acq-eco,excepted_endpoints,72
dawson_acq-eco,exceptions,26
dawson_acq-eco,hold_slack_ns,0.000935
dawson_acq-eco,max_delays_ns,1
dawson_acq-eco,pass_cycles_over_plan,0
dawson_acq-eco,period_ns,1
dawson_acq-eco,power_mw,73.5826
dawson_acq-eco,setup_slack_ns,0.034525
dawson_acq-eco,synth_cells,53632
dawson_acq-eco,timed_endpoints,61482
dawson_acq-eco,wire_length_um,657250
dawson_acq_g11,bench_lanes,20
dawson_acq_g11,bench_pass_cycles,17664
dawson_acq_g11,cell_area_um2,9259.76
dawson_acq_g11,core_area_um2,26001.5
dawson_acq_g11,die_area_um2,26745.4
dawson_acq_g11,excepted_endpoints,72
dawson_acq_g11,exceptions,26
dawson_acq_g11,hold_slack_ns,0.007338
dawson_acq_g11,max_delays_ns,0.908
dawson_acq_g11,pass_cycles_over_plan,0
dawson_acq_g11,pass_time_ns,16038.9
dawson_acq_g11,period_ns,0.908
dawson_acq_g11,power_mw,80.246
dawson_acq_g11,setup_slack_ns,0.031741
dawson_acq_g11,synth_cells,44265
dawson_acq_g11,timed_endpoints,61482
dawson_acq_g11,wire_length_um,585252
dawson_acq_l16,bench_lanes,16
dawson_acq_l16,bench_pass_cycles,17408
dawson_acq_l16,cell_area_um2,7978.7
dawson_acq_l16,core_area_um2,23996
dawson_acq_l16,die_area_um2,24712.4
dawson_acq_l16,excepted_endpoints,72
dawson_acq_l16,exceptions,26
dawson_acq_l16,hold_slack_ns,0.011665
dawson_acq_l16,max_delays_ns,1
dawson_acq_l16,pass_cycles_over_plan,0
dawson_acq_l16,pass_time_ns,17408
dawson_acq_l16,period_ns,1
dawson_acq_l16,power_mw,72.1746
dawson_acq_l16,setup_slack_ns,0.085749
dawson_acq_l16,synth_cells,37673
dawson_acq_l16,timed_endpoints,52938
dawson_acq_l16,wire_length_um,546752
dawson_acq_lp,bench_lanes,20
dawson_acq_lp,bench_pass_cycles,17664
dawson_acq_lp,cell_area_um2,9338.94
dawson_acq_lp,core_area_um2,26001.5
dawson_acq_lp,die_area_um2,26745.4
dawson_acq_lp,excepted_endpoints,72
dawson_acq_lp,exceptions,26
dawson_acq_lp,hold_slack_ns,0.01114
dawson_acq_lp,max_delays_ns,1
dawson_acq_lp,pass_cycles_over_plan,0
dawson_acq_lp,pass_time_ns,17664
dawson_acq_lp,period_ns,1
dawson_acq_lp,power_mw,36.975
dawson_acq_lp,setup_slack_ns,0.116476
dawson_acq_lp,synth_cells,42613
dawson_acq_lp,timed_endpoints,61510
dawson_acq_lp,wire_length_um,692280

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

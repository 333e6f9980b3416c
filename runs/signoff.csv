name,figure,value
frm_lane,bench_odu_gbps,842.1
frm_lane,cell_area_um2,4136.93
frm_lane,core_area_um2,7464.96
frm_lane,die_area_um2,7884.86
frm_lane,excepted_endpoints,810
frm_lane,exceptions,17
frm_lane,hold_slack_ns,0.007248
frm_lane,max_delays_ns,2
frm_lane,period_ns,0.8889
frm_lane,power_mw,17.7742
frm_lane,setup_slack_ns,0.01208
frm_lane,synth_cells,27654
frm_lane,timed_endpoints,28364
frm_lane,wire_length_um,147032
frm_top,bench_odu_gbps,842.1
frm_top,cell_area_um2,2705.16
frm_top,core_area_um2,47774.6
frm_top,die_area_um2,48727.5
frm_top,excepted_endpoints,882
frm_top,exceptions,20
frm_top,hold_slack_ns,0.010544
frm_top,max_delays_ns,8
frm_top,period_ns,0.8889
frm_top,power_mw,223.633
frm_top,setup_slack_ns,0.006566
frm_top,synth_cells,10903
frm_top,timed_endpoints,26264
frm_top,wire_length_um,162350

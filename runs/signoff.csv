name,figure,value
frm_lane,bench_odu_gbps,842.1
frm_lane,cell_area_um2,4055.46
frm_lane,core_area_um2,7748.98
frm_lane,die_area_um2,7884.86
frm_lane,excepted_endpoints,810
frm_lane,exceptions,17
frm_lane,hold_slack_ns,0.009166
frm_lane,max_delays_ns,2
frm_lane,period_ns,0.8889
frm_lane,power_mw,16.8586
frm_lane,setup_slack_ns,0.010427
frm_lane,synth_cells,27767
frm_lane,timed_endpoints,28364
frm_lane,wire_length_um,142384
frm_top,bench_odu_gbps,842.1
frm_top,cell_area_um2,2616.96
frm_top,core_area_um2,47774.6
frm_top,die_area_um2,48727.5
frm_top,excepted_endpoints,882
frm_top,exceptions,20
frm_top,hold_slack_ns,0.005608
frm_top,max_delays_ns,8
frm_top,period_ns,0.8889
frm_top,power_mw,218.912
frm_top,setup_slack_ns,0.009189
frm_top,synth_cells,10905
frm_top,timed_endpoints,26311
frm_top,wire_length_um,158806

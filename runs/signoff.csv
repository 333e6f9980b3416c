name,figure,value
frm_lane,bench_odu_gbps,842.1
frm_lane,cell_area_um2,4054.03
frm_lane,core_area_um2,7748.98
frm_lane,die_area_um2,7884.86
frm_lane,excepted_endpoints,810
frm_lane,exceptions,17
frm_lane,hold_slack_ns,0.01004
frm_lane,max_delays_ns,2
frm_lane,period_ns,0.8889
frm_lane,power_mw,16.8569
frm_lane,setup_slack_ns,0.010963
frm_lane,synth_cells,27654
frm_lane,timed_endpoints,28364
frm_lane,wire_length_um,144211
frm_top,bench_odu_gbps,842.1
frm_top,cell_area_um2,2704.39
frm_top,core_area_um2,47774.6
frm_top,die_area_um2,48727.5
frm_top,excepted_endpoints,882
frm_top,exceptions,20
frm_top,hold_slack_ns,0.007497
frm_top,max_delays_ns,8
frm_top,period_ns,0.8889
frm_top,power_mw,219.391
frm_top,setup_slack_ns,0.005904
frm_top,synth_cells,10903
frm_top,timed_endpoints,26264
frm_top,wire_length_um,162118

name,figure,value
r2m_lane,bench_credit_return_cycles,1
r2m_lane,bench_lane_burst_flits_per_cycle,1
r2m_lane,bench_lane_burst_r4_flits_per_cycle,1
r2m_lane,bench_marked_ring_r2_flits_per_cycle,0.5
r2m_lane,bench_marked_ring_r4_flits_per_cycle,0.5
r2m_lane,bench_mesh_words_per_cycle,1
r2m_lane,bench_ring_pass_cycles,2
r2m_lane,cell_area_um2,3541.89
r2m_lane,core_area_um2,6210.85
r2m_lane,die_area_um2,6558.9
r2m_lane,excepted_endpoints,0
r2m_lane,exceptions,3
r2m_lane,hold_slack_ns,0.003431
r2m_lane,period_ns,1
r2m_lane,power_mw,3.95946
r2m_lane,setup_slack_ns,0.002585
r2m_lane,synth_cells,13829
r2m_lane,timed_endpoints,32970
r2m_lane,wire_length_um,97453.4
r2m_top,bench_credit_return_cycles,1
r2m_top,bench_lane_burst_flits_per_cycle,1
r2m_top,bench_lane_burst_r4_flits_per_cycle,1
r2m_top,bench_mesh_words_per_cycle,1
r2m_top,bench_ring_pass_cycles,2
r2m_top,cell_area_um2,6512.68
r2m_top,core_area_um2,122802
r2m_top,die_area_um2,123733
r2m_top,excepted_endpoints,6660
r2m_top,exceptions,24
r2m_top,hold_slack_ns,0.001457
r2m_top,max_delays_ns,1
r2m_top,multicycles,3
r2m_top,period_ns,1
r2m_top,power_mw,112.958
r2m_top,setup_slack_ns,0.010804
r2m_top,synth_cells,31175
r2m_top,timed_endpoints,60600
r2m_top,wire_length_um,1.2292e+06

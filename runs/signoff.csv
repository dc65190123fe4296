name,figure,value
qeshm_ubd,bench_excess_stall_cycles,0
qeshm_ubd,bench_first_word_latency_cycles,9
qeshm_ubd,cell_area_um2,9992.11
qeshm_ubd,core_area_um2,59825.7
qeshm_ubd,die_area_um2,60887
qeshm_ubd,excepted_endpoints,8182
qeshm_ubd,exceptions,13
qeshm_ubd,hold_slack_ns,0.008782
qeshm_ubd,max_delays_ns,0.8
qeshm_ubd,period_ns,1
qeshm_ubd,power_mw,90.4201
qeshm_ubd,setup_slack_ns,0.001891
qeshm_ubd,synth_cells,48824
qeshm_ubd,timed_endpoints,46842
qeshm_ubd,wire_length_um,770042
qeshm_ubd_b,bench_excess_stall_cycles,0
qeshm_ubd_b,bench_first_word_latency_cycles,9
qeshm_ubd_b,cell_area_um2,10033.8
qeshm_ubd_b,core_area_um2,59825.7
qeshm_ubd_b,die_area_um2,60887
qeshm_ubd_b,eco_cells_changed,174
qeshm_ubd_b,excepted_endpoints,4290
qeshm_ubd_b,exceptions,11
qeshm_ubd_b,hold_slack_ns,0.005646
qeshm_ubd_b,max_delays_ns,0.8
qeshm_ubd_b,period_ns,1
qeshm_ubd_b,setup_slack_ns,0.001059
qeshm_ubd_b,synth_cells,48678
qeshm_ubd_b,timed_endpoints,46779
qeshm_ubd_b,wire_length_um,779954

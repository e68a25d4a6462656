name,figure,value
duvetyn_es,bench_words_per_kcycle,1000
duvetyn_es,cell_area_um2,3308.83
duvetyn_es,core_area_um2,145991
duvetyn_es,die_area_um2,172455
duvetyn_es,excepted_endpoints,456
duvetyn_es,exceptions,12
duvetyn_es,hold_slack_ns,0.016945
duvetyn_es,max_delays_ns,11
duvetyn_es,period_ns,6.4
duvetyn_es,power_mw,497.487
duvetyn_es,setup_slack_ns,0.025361
duvetyn_es,synth_cells,18216
duvetyn_es,timed_endpoints,20518
duvetyn_es,wire_length_um,269553
duvetyn_es_1125,bench_step_words_per_kword,999.656
duvetyn_es_1125,bench_words_per_kcycle,1000
duvetyn_es_1125,cell_area_um2,3641.12
duvetyn_es_1125,core_area_um2,145991
duvetyn_es_1125,die_area_um2,172455
duvetyn_es_1125,excepted_endpoints,260
duvetyn_es_1125,exceptions,12
duvetyn_es_1125,hold_slack_ns,0.016695
duvetyn_es_1125,max_delays_ns,10.888
duvetyn_es_1125,period_ns,6.4
duvetyn_es_1125,power_mw,560.248
duvetyn_es_1125,setup_slack_ns,0.054589
duvetyn_es_1125,synth_cells,17034
duvetyn_es_1125,timed_endpoints,23190
duvetyn_es_1125,wire_length_um,269931
duvetyn_es_eco,bench_words_per_kcycle,991.459
duvetyn_es_eco,cell_area_um2,3416.6
duvetyn_es_eco,core_area_um2,145991
duvetyn_es_eco,die_area_um2,172455
duvetyn_es_eco,excepted_endpoints,456
duvetyn_es_eco,exceptions,12
duvetyn_es_eco,hold_slack_ns,0.017302
duvetyn_es_eco,max_delays_ns,11
duvetyn_es_eco,period_ns,6.4
duvetyn_es_eco,power_mw,497.995
duvetyn_es_eco,setup_slack_ns,0.02536
duvetyn_es_eco,synth_cells,18314
duvetyn_es_eco,timed_endpoints,20518
duvetyn_es_eco,wire_length_um,270023
duvetyn_es_eco12,bench_step_words_per_kword,999.585
duvetyn_es_eco12,bench_words_per_kcycle,1000
duvetyn_es_eco12,cell_area_um2,3416.6
duvetyn_es_eco12,core_area_um2,145991
duvetyn_es_eco12,die_area_um2,172455
duvetyn_es_eco12,excepted_endpoints,456
duvetyn_es_eco12,exceptions,12
duvetyn_es_eco12,hold_slack_ns,0.017302
duvetyn_es_eco12,max_delays_ns,11
duvetyn_es_eco12,period_ns,6.4
duvetyn_es_eco12,power_mw,498.164
duvetyn_es_eco12,setup_slack_ns,0.02536
duvetyn_es_eco12,synth_cells,18314
duvetyn_es_eco12,timed_endpoints,20518
duvetyn_es_eco12,wire_length_um,270039
es_port,bench_words_per_kcycle,1000
es_port,cell_area_um2,5392.17
es_port,core_area_um2,15696
es_port,die_area_um2,16324.6
es_port,excepted_endpoints,0
es_port,exceptions,4
es_port,hold_slack_ns,0.010503
es_port,period_ns,1
es_port,power_mw,60.6848
es_port,setup_slack_ns,0.01701
es_port,synth_cells,29276
es_port,timed_endpoints,30804
es_port,wire_length_um,297173
es_port_1125,bench_step_words_per_kword,999.656
es_port_1125,bench_words_per_kcycle,1000
es_port_1125,cell_area_um2,5603.49
es_port_1125,core_area_um2,15696
es_port_1125,die_area_um2,16324.6
es_port_1125,excepted_endpoints,0
es_port_1125,exceptions,4
es_port_1125,hold_slack_ns,0.010233
es_port_1125,period_ns,0.888
es_port_1125,power_mw,68.3613
es_port_1125,setup_slack_ns,0.028591
es_port_1125,synth_cells,29704
es_port_1125,timed_endpoints,30880
es_port_1125,wire_length_um,304665
es_port_eco,bench_words_per_kcycle,991.459
es_port_eco,cell_area_um2,5471.35
es_port_eco,core_area_um2,15696
es_port_eco,die_area_um2,16324.6
es_port_eco,excepted_endpoints,0
es_port_eco,exceptions,4
es_port_eco,hold_slack_ns,0.010505
es_port_eco,period_ns,1
es_port_eco,power_mw,60.7445
es_port_eco,setup_slack_ns,0.017692
es_port_eco,synth_cells,29460
es_port_eco,timed_endpoints,30876
es_port_eco,wire_length_um,299453
es_port_eco12,bench_step_words_per_kword,999.585
es_port_eco12,bench_words_per_kcycle,1000
es_port_eco12,cell_area_um2,5471.35
es_port_eco12,core_area_um2,15696
es_port_eco12,die_area_um2,16324.6
es_port_eco12,excepted_endpoints,0
es_port_eco12,exceptions,4
es_port_eco12,hold_slack_ns,0.010505
es_port_eco12,period_ns,1
es_port_eco12,power_mw,60.7643
es_port_eco12,setup_slack_ns,0.013926
es_port_eco12,synth_cells,30080
es_port_eco12,timed_endpoints,30880
es_port_eco12,wire_length_um,299673

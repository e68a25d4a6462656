name,figure,value
duvetyn_es,bench_words_per_kcycle,1000
duvetyn_es,cell_area_um2,3329.47
duvetyn_es,core_area_um2,145991
duvetyn_es,die_area_um2,172455
duvetyn_es,excepted_endpoints,456
duvetyn_es,exceptions,12
duvetyn_es,hold_slack_ns,0.01729
duvetyn_es,max_delays_ns,11
duvetyn_es,period_ns,6.4
duvetyn_es,power_mw,498.98
duvetyn_es,setup_slack_ns,0.041381
duvetyn_es,synth_cells,18216
duvetyn_es,timed_endpoints,20518
duvetyn_es,wire_length_um,272666
es_port,bench_words_per_kcycle,1000
es_port,cell_area_um2,5402.27
es_port,core_area_um2,15696
es_port,die_area_um2,16324.6
es_port,excepted_endpoints,0
es_port,exceptions,4
es_port,hold_slack_ns,0.007689
es_port,period_ns,1
es_port,power_mw,60.4845
es_port,setup_slack_ns,0.031977
es_port,synth_cells,29276
es_port,timed_endpoints,30804
es_port,wire_length_um,300746

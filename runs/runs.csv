run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
es_port_cts_lvt,es_port,4_cts,1.4,0,10.0,,,,c41f262+wt
es_port_cts,es_port,4_cts,38.2,0,7.7,,,,c41f262+wt
es_port_signoff_1,es_port,signoff,42.3,0,9.5,0,0,5140,c41f262+wt
es_port_signoff_2,es_port,signoff,51.2,0,10.3,0,0,5396.1,f445d04+wt
es_port_signoff_3,es_port,signoff,37.0,0,10.0,0,0,5390.6,f814df2
duvetyn_es_place_1,duvetyn_es,3_place,-66.8,-67.5,23.9,,,,1964f20+wt
duvetyn_es_cts_1,duvetyn_es,4_cts,-67.9,-328.1,-48.8,,,,1964f20+wt
duvetyn_es_signoff_1,duvetyn_es,signoff,-1181,,-61.7,0,0,2899.1,369f8c5+wt
duvetyn_es_signoff_2,duvetyn_es,signoff,61,,4.8,0,0,3302.7,0ac95dc+wt
duvetyn_es_place_2,duvetyn_es,3_place,23.7,0,26.7,,,2833,09caaa8+wt
duvetyn_es_cts_2,duvetyn_es,4_cts,-47.3,-207.3,6.2,,,3123,09caaa8+wt
duvetyn_es_grt_2,duvetyn_es,5_1_grt,-16.4,-41.8,2.4,0,,3305,09caaa8+wt
duvetyn_es_route_2,duvetyn_es,6_final,15.8,0,9.8,0,0,3305,09caaa8+wt
duvetyn_es_signoff_3,duvetyn_es,signoff,116,,9.8,0,0,3305,09caaa8+wt
es_port_route_4,es_port,6_final,24.3,0,10.4,0,0,,1e1a3b5
duvetyn_es_route_3,duvetyn_es,6_final,18.6,0,17.8,0,1,,af4fdd0+wt
duvetyn_es_route_4,duvetyn_es,6_final,8.4,0,17.9,0,0,,1e1a3b5
es_port_route_5,es_port,6_final,-44.9,-27618,8.5,0,0,,33abd9c+wt
es_port_signoff_5,es_port,signoff,32.0,0,7.7,0,0,5402.3,ec6c214
es_port_signoff_6,es_port,signoff,32.0,0,7.7,0,0,5402.3,7ebf622
duvetyn_es_signoff_5,duvetyn_es,signoff,41.4,0,17.3,0,0,3329.5,7ebf622
duvetyn_es_route_budgets,duvetyn_es,6_final,26.4,0,17.7,0,0,,afb8a47+wt
es_port_signoff_7,es_port,signoff,17.0,0,10.5,0,0,5392.2,d774c6c
duvetyn_es_signoff_6,duvetyn_es,signoff,25.4,0,16.9,0,0,3308.8,d774c6c
es_port_signoff_8,es_port,signoff,17.0,0,10.5,0,0,5392.2,7e2a2b9
duvetyn_es_signoff_7,duvetyn_es,signoff,25.4,0,16.9,0,0,3308.8,7e2a2b9
es_port_eco_1,es_port,eco_6_final,16.9,0,10.8,0,0,,74b60e5
duvetyn_es_eco_1,duvetyn_es,eco_6_final,7.1,0,18.1,0,0,,74b60e5
es_port_eco_signoff_1,es_port,signoff,17.7,0,10.5,0,0,5471.3,c3bccd0
duvetyn_es_eco_signoff_1,duvetyn_es,signoff,25.4,0,17.3,0,0,3416.6,c3bccd0
es_port_eco12_fill_compare,es_port,eco12_6_final,-185.5,-30085.3,18.4,0,0,,95612fc+wt
es_port_eco12_oa21_after_xor,es_port,eco12_6_final,-19.3,-87.8,18.4,0,0,,95612fc+wt
es_port_eco12_nand_far_end,es_port,eco12_6_final,-36.4,-312.8,18.4,0,0,,95612fc+wt
es_port_eco12_inv_nand,es_port,eco12_6_final,-4.2,-6.9,18.4,0,0,,95612fc+wt
es_port_eco12_inv_nand_kept_wires,es_port,eco12_6_final,4.5,0,18.4,0,0,,95612fc+wt
es_port_eco12_ao21,es_port,eco12_6_final,5.4,0,18.4,0,0,,95612fc+wt
es_port_eco12,es_port,eco12_6_final,4.8,0,18.4,0,0,,b54fac2
duvetyn_es_eco12,duvetyn_es,eco12_6_final,7.1,0,46.7,0,0,,b54fac2
es_port_eco12_signoff,es_port,signoff,13.9,0,10.5,0,0,5471.3,006022a
es_port_1125_item2_grt,es_port,5_1_grt,1.0,0,-10.5,10,,,f0fd3cb+wt
duvetyn_es_1125_item2_place,duvetyn_es,3_place,-71.2,-461.1,,,,,f0fd3cb+wt
es_port_1125,es_port,6_final,23.6,0,8.0,0,0,,721e65e
duvetyn_es_1125,duvetyn_es,6_final,37.2,0,16.4,0,0,,721e65e
duvetyn_es_eco12_shift_timed,duvetyn_es,eco12_flat_shift_ss,793.4,0,-342.2,,,,a0eee85+wt
duvetyn_es_1125_shift_timed,duvetyn_es,flat_shift_ss,674.1,0,-361.9,,,,a0eee85+wt
duvetyn_es_1125_shift_pad,duvetyn_es,6_final,2.0,0,15.7,,,,a0eee85+wt
duvetyn_es_1125_apb_tree,duvetyn_es,6_final,45.7,0,16.6,,,,a0eee85+wt
duvetyn_es_1125_shift_signoff,duvetyn_es,signoff,54.6,0,16.7,0,0,3641.1,cd596e5

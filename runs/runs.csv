run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
es_port_cts_lvt,es_port,4_cts,1.4,0,10.0,,,,c41f262+wt
es_port_cts,es_port,4_cts,38.2,0,7.7,,,,c41f262+wt
es_port_signoff_1,es_port,signoff,42.3,0,9.5,0,0,5140,c41f262+wt
es_port_signoff_2,es_port,signoff,51.2,0,10.3,0,0,5396.1,f445d04+wt
es_port_signoff_3,es_port,signoff,37.0,0,10.0,0,0,5390.6,f814df2

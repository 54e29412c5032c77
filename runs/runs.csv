run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
p01_first_placement,3_place,-47.5,-309.9,0.8,n/a,n/a,12910

run,date,level,stage,wns_core_ps,wns_rx_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note

run,commit,stage,wns_ss_ps,tns_ss_ps,hold_worst_ps,overflow,drc,cells,std_cell_area_um2,core_um,record
001,e123f82,placement,30.3,0,-,-,-,84928,12615,268.1x191.4,001_first_placement.rst

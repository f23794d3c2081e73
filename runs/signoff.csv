name,figure,value
smr_core,cell_area_um2,1.41184e+06
smr_core,core_area_um2,3.4027e+06
smr_core,die_area_um2,3.42753e+06
smr_core,hold_slack_ns,0.044198
smr_core,period_ns,8.51
smr_core,setup_slack_ns,0.90345
smr_core,synth_cells,62916

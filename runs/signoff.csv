name,figure,value
bolan_rrx,bench_epoch_cycles,48523
bolan_rrx,bench_pass_cycles,10463
bolan_rrx,cell_area_um2,1.03103e+06
bolan_rrx,core_area_um2,6.67237e+06
bolan_rrx,die_area_um2,6.78788e+06
bolan_rrx,excepted_endpoints,3374
bolan_rrx,exceptions,12
bolan_rrx,hold_slack_ns,0.118381
bolan_rrx,max_delays_ns,38.121
bolan_rrx,period_ns,12.121
bolan_rrx,power_mw,139.986
bolan_rrx,setup_slack_ns,0.254599
bolan_rrx,synth_cells,68621
bolan_rrx,timed_endpoints,64252
bolan_rrx,wire_length_um,5.53738e+06

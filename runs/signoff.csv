name,figure,value
ras_tile,cell_area_um2,373759
ras_tile,core_area_um2,474930
ras_tile,die_area_um2,494257
ras_tile,excepted_endpoints,6
ras_tile,exceptions,5
ras_tile,hold_slack_ns,0.057024
ras_tile,max_delays_ns,3.5
ras_tile,period_ns,6.45
ras_tile,power_mw,16.6294
ras_tile,setup_slack_ns,1.27916
ras_tile,synth_cells,16187
ras_tile,timed_endpoints,24726
ras_tile,wire_length_um,785274

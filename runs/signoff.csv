name,figure,value
ras_tile,cell_area_um2,376034
ras_tile,core_area_um2,474930
ras_tile,die_area_um2,494257
ras_tile,excepted_endpoints,6
ras_tile,exceptions,5
ras_tile,hold_slack_ns,0.068676
ras_tile,max_delays_ns,3.5
ras_tile,period_ns,6.45
ras_tile,power_mw,16.6151
ras_tile,setup_slack_ns,1.08936
ras_tile,synth_cells,16190
ras_tile,timed_endpoints,24726
ras_tile,wire_length_um,781321
teruel_ras,bench_rate_pct,100
teruel_ras,bench_throttled_rate_pct,12.68
teruel_ras,cell_area_um2,2.10736e+06
teruel_ras,core_area_um2,5.4694e+06
teruel_ras,die_area_um2,5.4919e+06
teruel_ras,excepted_endpoints,26
teruel_ras,exceptions,13
teruel_ras,hold_slack_ns,0.049514
teruel_ras,max_delays_ns,13.2
teruel_ras,period_ns,6.45
teruel_ras,power_mw,194.681
teruel_ras,setup_slack_ns,0.364242
teruel_ras,synth_cells,84200
teruel_ras,timed_endpoints,175065
teruel_ras,wire_length_um,7.46886e+06
teruel_ras_eco,bench_rate_pct,100
teruel_ras_eco,bench_throttled_rate_pct,12.68
teruel_ras_eco,cell_area_um2,2.14437e+06
teruel_ras_eco,core_area_um2,5.4694e+06
teruel_ras_eco,die_area_um2,5.4919e+06
teruel_ras_eco,excepted_endpoints,26
teruel_ras_eco,exceptions,13
teruel_ras_eco,hold_slack_ns,0.08723
teruel_ras_eco,max_delays_ns,13.2
teruel_ras_eco,period_ns,6.45
teruel_ras_eco,power_mw,197.367
teruel_ras_eco,setup_slack_ns,0.157288
teruel_ras_eco,synth_cells,85401
teruel_ras_eco,timed_endpoints,176564
teruel_ras_eco,wire_length_um,7.83315e+06

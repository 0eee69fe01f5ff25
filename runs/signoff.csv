name,figure,value
tpe_part,bench_accepted_pulse_fraction,1
tpe_part,cell_area_um2,1.00236e+06
tpe_part,core_area_um2,1.87441e+06
tpe_part,die_area_um2,1.89812e+06
tpe_part,excepted_endpoints,326
tpe_part,exceptions,10
tpe_part,hold_slack_ns,0.055516
tpe_part,max_delays_ns,16
tpe_part,period_ns,6.451
tpe_part,power_mw,22.9056
tpe_part,setup_slack_ns,0.071091
tpe_part,synth_cells,47352
tpe_part,timed_endpoints,43117
tpe_part,wire_length_um,3.34854e+06

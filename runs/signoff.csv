name,figure,value
tpe_part,bench_accepted_pulse_fraction,1
tpe_part,cell_area_um2,564142
tpe_part,core_area_um2,1.03501e+06
tpe_part,die_area_um2,1.05248e+06
tpe_part,excepted_endpoints,326
tpe_part,exceptions,10
tpe_part,hold_slack_ns,0.044175
tpe_part,max_delays_ns,16
tpe_part,period_ns,6.451
tpe_part,power_mw,12.6253
tpe_part,setup_slack_ns,0.28879
tpe_part,synth_cells,26493
tpe_part,timed_endpoints,24781
tpe_part,wire_length_um,1.78228e+06
tpe_part_eco2,bench_accepted_pulse_fraction,1
tpe_part_eco2,cell_area_um2,569977
tpe_part_eco2,core_area_um2,1.03501e+06
tpe_part_eco2,die_area_um2,1.05248e+06
tpe_part_eco2,excepted_endpoints,326
tpe_part_eco2,exceptions,10
tpe_part_eco2,hold_slack_ns,0.044173
tpe_part_eco2,max_delays_ns,16
tpe_part_eco2,period_ns,6.451
tpe_part_eco2,power_mw,12.6263
tpe_part_eco2,setup_slack_ns,0.288777
tpe_part_eco2,synth_cells,26493
tpe_part_eco2,timed_endpoints,24781
tpe_part_eco2,wire_length_um,1.78652e+06
tpe_part_eco4,bench_accepted_pulse_fraction,1
tpe_part_eco4,cell_area_um2,574874
tpe_part_eco4,core_area_um2,1.03501e+06
tpe_part_eco4,die_area_um2,1.05248e+06
tpe_part_eco4,excepted_endpoints,326
tpe_part_eco4,exceptions,10
tpe_part_eco4,hold_slack_ns,0.044173
tpe_part_eco4,max_delays_ns,16
tpe_part_eco4,period_ns,6.451
tpe_part_eco4,power_mw,12.648
tpe_part_eco4,setup_slack_ns,0.275942
tpe_part_eco4,synth_cells,26860
tpe_part_eco4,timed_endpoints,24781
tpe_part_eco4,wire_length_um,1.80818e+06
tpe_top,bench_cycles,14405
tpe_top,bench_merge_events_per_cycle,1
tpe_top,bench_monotonic_events,9415
tpe_top,bench_sustained_from_ns,83266.3
tpe_top,bench_sustained_to_ns,91007.5
tpe_top,cell_area_um2,497024
tpe_top,core_area_um2,5.65716e+06
tpe_top,die_area_um2,5.70304e+06
tpe_top,excepted_endpoints,15278
tpe_top,exceptions,16
tpe_top,hold_slack_ns,0.075541
tpe_top,max_delays_ns,41
tpe_top,period_ns,6.451
tpe_top,power_mw,62.5999
tpe_top,setup_slack_ns,0.190446
tpe_top,synth_cells,17157
tpe_top,timed_endpoints,24184
tpe_top,wire_length_um,2.61053e+06
tpe_top_eco1,bench_cycles,14405
tpe_top_eco1,bench_merge_events_per_cycle,1
tpe_top_eco1,bench_monotonic_events,9415
tpe_top_eco1,bench_sustained_from_ns,83266.3
tpe_top_eco1,bench_sustained_to_ns,91007.5
tpe_top_eco1,cell_area_um2,498837
tpe_top_eco1,core_area_um2,5.65716e+06
tpe_top_eco1,die_area_um2,5.70304e+06
tpe_top_eco1,excepted_endpoints,15386
tpe_top_eco1,exceptions,16
tpe_top_eco1,hold_slack_ns,0.075575
tpe_top_eco1,max_delays_ns,41
tpe_top_eco1,period_ns,6.451
tpe_top_eco1,power_mw,62.7422
tpe_top_eco1,setup_slack_ns,0.13582
tpe_top_eco1,synth_cells,17182
tpe_top_eco1,timed_endpoints,24292
tpe_top_eco1,wire_length_um,2.62802e+06
tpe_top_eco2,bench_cycles,14405
tpe_top_eco2,bench_merge_events_per_cycle,1
tpe_top_eco2,bench_monotonic_events,9415
tpe_top_eco2,bench_sustained_from_ns,83266.3
tpe_top_eco2,bench_sustained_to_ns,91007.5
tpe_top_eco2,cell_area_um2,507103
tpe_top_eco2,core_area_um2,5.65716e+06
tpe_top_eco2,die_area_um2,5.70304e+06
tpe_top_eco2,excepted_endpoints,15386
tpe_top_eco2,exceptions,16
tpe_top_eco2,hold_slack_ns,0.075903
tpe_top_eco2,max_delays_ns,41
tpe_top_eco2,period_ns,6.451
tpe_top_eco2,power_mw,62.7491
tpe_top_eco2,setup_slack_ns,0.135726
tpe_top_eco2,synth_cells,17182
tpe_top_eco2,timed_endpoints,24292
tpe_top_eco2,wire_length_um,2.63338e+06
tpe_top_eco3,bench_cycles,14405
tpe_top_eco3,bench_merge_events_per_cycle,1
tpe_top_eco3,bench_monotonic_events,5645
tpe_top_eco3,bench_sustained_from_ns,83266.3
tpe_top_eco3,bench_sustained_to_ns,91007.5
tpe_top_eco3,cell_area_um2,507103
tpe_top_eco3,core_area_um2,5.65716e+06
tpe_top_eco3,die_area_um2,5.70304e+06
tpe_top_eco3,excepted_endpoints,15398
tpe_top_eco3,exceptions,16
tpe_top_eco3,hold_slack_ns,0.075903
tpe_top_eco3,max_delays_ns,41
tpe_top_eco3,period_ns,6.451
tpe_top_eco3,power_mw,62.7722
tpe_top_eco3,setup_slack_ns,0.139102
tpe_top_eco3,synth_cells,17230
tpe_top_eco3,timed_endpoints,24300
tpe_top_eco3,wire_length_um,2.63537e+06
tpe_top_eco4,bench_cycles,14405
tpe_top_eco4,bench_merge_events_per_cycle,1
tpe_top_eco4,bench_monotonic_events,5645
tpe_top_eco4,bench_sustained_from_ns,83266.3
tpe_top_eco4,bench_sustained_to_ns,91007.5
tpe_top_eco4,cell_area_um2,507103
tpe_top_eco4,core_area_um2,5.65716e+06
tpe_top_eco4,die_area_um2,5.70304e+06
tpe_top_eco4,excepted_endpoints,15398
tpe_top_eco4,exceptions,16
tpe_top_eco4,hold_slack_ns,0.075903
tpe_top_eco4,max_delays_ns,41
tpe_top_eco4,period_ns,6.451
tpe_top_eco4,power_mw,62.8166
tpe_top_eco4,setup_slack_ns,0.139102
tpe_top_eco4,synth_cells,17230
tpe_top_eco4,timed_endpoints,24300
tpe_top_eco4,wire_length_um,2.63537e+06

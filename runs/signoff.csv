name,figure,value
camborne_demod,bench_carrier_cycles,1193
camborne_demod,bench_power_from_ns,392245
camborne_demod,bench_power_to_ns,559307
camborne_demod,bench_slot_latency_cycles,14619
camborne_demod,cell_area_um2,905730
camborne_demod,core_area_um2,9.35754e+06
camborne_demod,die_area_um2,1.55551e+07
camborne_demod,excepted_endpoints,3262
camborne_demod,exceptions,33
camborne_demod,hold_slack_ns,0.020031
camborne_demod,max_delays_ns,126.428
camborne_demod,period_ns,11.428
camborne_demod,power_mw,102.192
camborne_demod,setup_slack_ns,0.491282
camborne_demod,synth_cells,90059
camborne_demod,timed_endpoints,53694
camborne_demod,wire_length_um,3.70444e+06
camborne_demod_100,bench_carrier_cycles,1193
camborne_demod_100,bench_marker_gap_cycles,1473
camborne_demod_100,bench_power_from_ns,392205
camborne_demod_100,bench_power_to_ns,538388
camborne_demod_100,bench_slot_latency_cycles,14618
camborne_demod_100,cell_area_um2,927931
camborne_demod_100,core_area_um2,9.35754e+06
camborne_demod_100,die_area_um2,1.55551e+07
camborne_demod_100,excepted_endpoints,3298
camborne_demod_100,exceptions,33
camborne_demod_100,hold_slack_ns,0.036354
camborne_demod_100,max_delays_ns,125
camborne_demod_100,period_ns,10
camborne_demod_100,power_mw,119.941
camborne_demod_100,setup_slack_ns,0.046872
camborne_demod_100,synth_cells,90314
camborne_demod_100,timed_endpoints,53912
camborne_demod_100,wire_length_um,3.72253e+06
camborne_demod_eco1,bench_carrier_cycles,1193
camborne_demod_eco1,bench_marker_gap_cycles,1473
camborne_demod_eco1,bench_power_from_ns,392245
camborne_demod_eco1,bench_power_to_ns,559307
camborne_demod_eco1,bench_slot_latency_cycles,14619
camborne_demod_eco1,cell_area_um2,906208
camborne_demod_eco1,core_area_um2,9.35754e+06
camborne_demod_eco1,die_area_um2,1.55551e+07
camborne_demod_eco1,excepted_endpoints,3262
camborne_demod_eco1,exceptions,33
camborne_demod_eco1,hold_slack_ns,0.014207
camborne_demod_eco1,max_delays_ns,126.428
camborne_demod_eco1,period_ns,11.428
camborne_demod_eco1,power_mw,102.227
camborne_demod_eco1,setup_slack_ns,0.491284
camborne_demod_eco1,synth_cells,90715
camborne_demod_eco1,timed_endpoints,53694
camborne_demod_eco1,wire_length_um,3.73051e+06

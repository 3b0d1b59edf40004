name,figure,value
fec_array,bench_cycles,33614
fec_array,bench_idle_end_ns,37344.6
fec_array,bench_idle_start_ns,36900.2
fec_array,bench_turbo_app_per_cycle,7.68
fec_array,bench_viterbi_bits_per_cycle,1.93
fec_array,cell_area_um2,2710.38
fec_array,core_area_um2,80062.7
fec_array,die_area_um2,80143.5
fec_array,excepted_endpoints,14
fec_array,exceptions,4
fec_array,hold_slack_ns,0.013894
fec_array,max_delays_ns,1.111
fec_array,period_ns,1.111
fec_array,power_mw,135.381
fec_array,setup_slack_ns,0.024385
fec_array,synth_cells,15236
fec_array,timed_endpoints,16096
fec_array,wire_length_um,255169
fec_array-eco1,bench_cycles,33614
fec_array-eco1,bench_idle_end_ns,37344.6
fec_array-eco1,bench_idle_start_ns,36900.2
fec_array-eco1,bench_turbo_app_per_cycle,7.68
fec_array-eco1,bench_viterbi_bits_per_cycle,1.93
fec_array-eco1,cell_area_um2,2710.38
fec_array-eco1,core_area_um2,80062.7
fec_array-eco1,die_area_um2,80143.5
fec_array-eco1,excepted_endpoints,14
fec_array-eco1,exceptions,4
fec_array-eco1,hold_slack_ns,0.013894
fec_array-eco1,max_delays_ns,1.111
fec_array-eco1,period_ns,1.111
fec_array-eco1,power_mw,135.521
fec_array-eco1,setup_slack_ns,0.024385
fec_array-eco1,synth_cells,15333
fec_array-eco1,timed_endpoints,16096
fec_array-eco1,wire_length_um,255169
fec_array-eco2,bench_cycles,33614
fec_array-eco2,bench_idle_end_ns,37344.6
fec_array-eco2,bench_idle_start_ns,36900.2
fec_array-eco2,bench_turbo_app_per_cycle,7.68
fec_array-eco2,bench_viterbi_bits_per_cycle,1.93
fec_array-eco2,cell_area_um2,2710.38
fec_array-eco2,core_area_um2,80062.7
fec_array-eco2,die_area_um2,80143.5
fec_array-eco2,excepted_endpoints,14
fec_array-eco2,exceptions,4
fec_array-eco2,hold_slack_ns,0.013894
fec_array-eco2,max_delays_ns,1.111
fec_array-eco2,period_ns,1.111
fec_array-eco2,power_mw,134.611
fec_array-eco2,setup_slack_ns,0.024389
fec_array-eco2,synth_cells,18820
fec_array-eco2,timed_endpoints,16096
fec_array-eco2,wire_length_um,255169
fec_array-eco3,bench_cycles,33614
fec_array-eco3,bench_idle_end_ns,37344.6
fec_array-eco3,bench_idle_start_ns,36900.2
fec_array-eco3,bench_turbo_app_per_cycle,7.68
fec_array-eco3,bench_viterbi_bits_per_cycle,1.93
fec_array-eco3,cell_area_um2,2757.76
fec_array-eco3,core_area_um2,80062.7
fec_array-eco3,die_area_um2,80143.5
fec_array-eco3,excepted_endpoints,14
fec_array-eco3,exceptions,4
fec_array-eco3,hold_slack_ns,0.013894
fec_array-eco3,max_delays_ns,1.111
fec_array-eco3,period_ns,1.111
fec_array-eco3,power_mw,134.613
fec_array-eco3,setup_slack_ns,0.024389
fec_array-eco3,synth_cells,18820
fec_array-eco3,timed_endpoints,16096
fec_array-eco3,wire_length_um,255354
fec_array-eco4,bench_cycles,33614
fec_array-eco4,bench_idle_end_ns,37344.6
fec_array-eco4,bench_idle_start_ns,36900.2
fec_array-eco4,bench_turbo_app_per_cycle,7.68
fec_array-eco4,bench_viterbi_bits_per_cycle,1.93
fec_array-eco4,cell_area_um2,2757.76
fec_array-eco4,core_area_um2,80062.7
fec_array-eco4,die_area_um2,80143.5
fec_array-eco4,excepted_endpoints,14
fec_array-eco4,exceptions,4
fec_array-eco4,hold_slack_ns,0.013894
fec_array-eco4,max_delays_ns,1.111
fec_array-eco4,period_ns,1.111
fec_array-eco4,power_mw,134.613
fec_array-eco4,setup_slack_ns,0.024389
fec_array-eco4,synth_cells,15328
fec_array-eco4,timed_endpoints,16096
fec_array-eco4,wire_length_um,255363
fec_tile,bench_cycles,9063
fec_tile,cell_area_um2,6656.75
fec_tile,core_area_um2,16686.6
fec_tile,die_area_um2,16969.3
fec_tile,excepted_endpoints,0
fec_tile,exceptions,2
fec_tile,hold_slack_ns,0.002112
fec_tile,period_ns,1.111
fec_tile,power_mw,32.1506
fec_tile,setup_slack_ns,0.020579
fec_tile,synth_cells,41209
fec_tile,timed_endpoints,30816
fec_tile,wire_length_um,316378
fec_tile-eco1,bench_cycles,9063
fec_tile-eco1,cell_area_um2,6679.58
fec_tile-eco1,core_area_um2,16686.6
fec_tile-eco1,die_area_um2,16969.3
fec_tile-eco1,excepted_endpoints,0
fec_tile-eco1,exceptions,2
fec_tile-eco1,hold_slack_ns,0.00182
fec_tile-eco1,period_ns,1.111
fec_tile-eco1,power_mw,32.1856
fec_tile-eco1,setup_slack_ns,0.015141
fec_tile-eco1,synth_cells,41258
fec_tile-eco1,timed_endpoints,30816
fec_tile-eco1,wire_length_um,321785
fec_tile-eco2,bench_cycles,9063
fec_tile-eco2,cell_area_um2,6679.58
fec_tile-eco2,core_area_um2,16686.6
fec_tile-eco2,die_area_um2,16969.3
fec_tile-eco2,excepted_endpoints,0
fec_tile-eco2,exceptions,2
fec_tile-eco2,hold_slack_ns,0.00182
fec_tile-eco2,period_ns,1.111
fec_tile-eco2,power_mw,31.9611
fec_tile-eco2,setup_slack_ns,0.015141
fec_tile-eco2,synth_cells,47137
fec_tile-eco2,timed_endpoints,30816
fec_tile-eco2,wire_length_um,321785
fec_tile-eco3,bench_cycles,9063
fec_tile-eco3,cell_area_um2,6785.72
fec_tile-eco3,core_area_um2,16686.6
fec_tile-eco3,die_area_um2,16969.3
fec_tile-eco3,excepted_endpoints,0
fec_tile-eco3,exceptions,2
fec_tile-eco3,hold_slack_ns,0.00182
fec_tile-eco3,period_ns,1.111
fec_tile-eco3,power_mw,31.9614
fec_tile-eco3,setup_slack_ns,0.015141
fec_tile-eco3,synth_cells,47137
fec_tile-eco3,timed_endpoints,30816
fec_tile-eco3,wire_length_um,322186

name,figure,value
gridder,bench_cycles,9588
gridder,bench_gaps_mvis_per_s,562.29
gridder,bench_long_runs_mvis_per_s,293.54
gridder,bench_mvis_per_s,562.43
gridder,bench_runs_16_mvis_per_s,562.43
gridder,bench_runs_4_mvis_per_s,562.43
gridder,bench_runs_8_mvis_per_s,562.43
gridder,bench_short_runs_mvis_per_s,562.43
gridder,bench_small_mvis_per_s,130.18
gridder,bench_workload_end_ns,12712.7
gridder,bench_workload_start_ns,7250.7
gridder,cell_area_um2,4949.71
gridder,core_area_um2,142208
gridder,die_area_um2,143964
gridder,excepted_endpoints,281
gridder,exceptions,22
gridder,hold_slack_ns,0.010258
gridder,max_delays_ns,0.889
gridder,period_ns,0.889
gridder,power_mw,262.644
gridder,setup_slack_ns,0.050027
gridder,synth_cells,26330
gridder,timed_endpoints,48880
gridder,wire_length_um,699220
gridder_eco,bench_cycles,9588
gridder_eco,bench_gaps_mvis_per_s,562.29
gridder_eco,bench_long_runs_mvis_per_s,293.54
gridder_eco,bench_mvis_per_s,562.43
gridder_eco,bench_runs_16_mvis_per_s,562.43
gridder_eco,bench_runs_4_mvis_per_s,562.43
gridder_eco,bench_runs_8_mvis_per_s,562.43
gridder_eco,bench_short_runs_mvis_per_s,562.43
gridder_eco,bench_small_mvis_per_s,130.18
gridder_eco,bench_workload_end_ns,12712.7
gridder_eco,bench_workload_start_ns,7250.7
gridder_eco,cell_area_um2,4949.71
gridder_eco,core_area_um2,142208
gridder_eco,die_area_um2,143964
gridder_eco,excepted_endpoints,281
gridder_eco,exceptions,22
gridder_eco,hold_slack_ns,0.010254
gridder_eco,max_delays_ns,0.889
gridder_eco,period_ns,0.889
gridder_eco,power_mw,260.784
gridder_eco,setup_slack_ns,0.049245
gridder_eco,synth_cells,26330
gridder_eco,timed_endpoints,48880
gridder_eco,wire_length_um,699220
gridder_saturated,bench_cycles,9588
gridder_saturated,bench_gaps_mvis_per_s,562.29
gridder_saturated,bench_long_runs_mvis_per_s,293.54
gridder_saturated,bench_mvis_per_s,562.43
gridder_saturated,bench_runs_16_mvis_per_s,562.43
gridder_saturated,bench_runs_4_mvis_per_s,562.43
gridder_saturated,bench_runs_8_mvis_per_s,562.43
gridder_saturated,bench_short_runs_mvis_per_s,562.43
gridder_saturated,bench_small_mvis_per_s,130.18
gridder_saturated,bench_workload_end_ns,12712.7
gridder_saturated,bench_workload_start_ns,7250.7
gridder_saturated,cell_area_um2,4930.45
gridder_saturated,core_area_um2,142208
gridder_saturated,die_area_um2,143964
gridder_saturated,excepted_endpoints,281
gridder_saturated,exceptions,22
gridder_saturated,hold_slack_ns,0.010482
gridder_saturated,max_delays_ns,0.889
gridder_saturated,period_ns,0.889
gridder_saturated,power_mw,261.188
gridder_saturated,setup_slack_ns,0.045874
gridder_saturated,synth_cells,26411
gridder_saturated,timed_endpoints,48835
gridder_saturated,wire_length_um,697306
gridder_tile,bench_cycles,9588
gridder_tile,bench_gaps_mvis_per_s,562.29
gridder_tile,bench_long_runs_mvis_per_s,293.54
gridder_tile,bench_mvis_per_s,562.43
gridder_tile,bench_runs_16_mvis_per_s,562.43
gridder_tile,bench_runs_4_mvis_per_s,562.43
gridder_tile,bench_runs_8_mvis_per_s,562.43
gridder_tile,bench_short_runs_mvis_per_s,562.43
gridder_tile,bench_small_mvis_per_s,130.18
gridder_tile,bench_workload_end_ns,12712.7
gridder_tile,bench_workload_start_ns,7250.7
gridder_tile,cell_area_um2,4070.15
gridder_tile,core_area_um2,6808.22
gridder_tile,die_area_um2,7192.08
gridder_tile,excepted_endpoints,8
gridder_tile,exceptions,3
gridder_tile,hold_slack_ns,0.00696
gridder_tile,period_ns,0.889
gridder_tile,power_mw,8.57919
gridder_tile,setup_slack_ns,0.029545
gridder_tile,synth_cells,22990
gridder_tile,timed_endpoints,21742
gridder_tile,wire_length_um,122641
gridder_tile_eco,bench_cycles,9588
gridder_tile_eco,bench_gaps_mvis_per_s,562.29
gridder_tile_eco,bench_long_runs_mvis_per_s,293.54
gridder_tile_eco,bench_mvis_per_s,562.43
gridder_tile_eco,bench_runs_16_mvis_per_s,562.43
gridder_tile_eco,bench_runs_4_mvis_per_s,562.43
gridder_tile_eco,bench_runs_8_mvis_per_s,562.43
gridder_tile_eco,bench_short_runs_mvis_per_s,562.43
gridder_tile_eco,bench_small_mvis_per_s,130.18
gridder_tile_eco,bench_workload_end_ns,12712.7
gridder_tile_eco,bench_workload_start_ns,7250.7
gridder_tile_eco,cell_area_um2,4070.15
gridder_tile_eco,core_area_um2,6808.22
gridder_tile_eco,die_area_um2,7192.08
gridder_tile_eco,excepted_endpoints,8
gridder_tile_eco,exceptions,3
gridder_tile_eco,hold_slack_ns,0.008947
gridder_tile_eco,period_ns,0.889
gridder_tile_eco,power_mw,8.34995
gridder_tile_eco,setup_slack_ns,0.01938
gridder_tile_eco,synth_cells,22990
gridder_tile_eco,timed_endpoints,21742
gridder_tile_eco,wire_length_um,122641

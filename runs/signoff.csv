name,figure,value
spm_column,bench_load_pair_latency_cycles,11
spm_column,bench_mem_tokens_per_cycle,4
spm_column,bench_mixed10_mem_tokens_per_cycle,3.978
spm_column,bench_mixed10_operand_tokens_per_cycle,3.27
spm_column,bench_mixed50_mem_tokens_per_cycle,4
spm_column,bench_mixed50_operand_tokens_per_cycle,4
spm_column,bench_operand_tokens_per_cycle,4
spm_column,bench_random_mem_tokens_per_cycle,2.464
spm_column,bench_random_operand_tokens_per_cycle,2.358
spm_column,bench_south_mem_tokens_per_cycle,2
spm_column,bench_south_operand_tokens_per_cycle,2
spm_column,cell_area_um2,3933.63
spm_column,core_area_um2,41494.9
spm_column,die_area_um2,41494.9
spm_column,excepted_endpoints,88
spm_column,exceptions,12
spm_column,hold_slack_ns,0.010608
spm_column,max_delays_ns,1.25
spm_column,period_ns,1.25
spm_column,power_mw,113.483
spm_column,setup_slack_ns,0.155357
spm_column,synth_cells,15630
spm_column,timed_endpoints,24180
spm_column,wire_length_um,267029
spm_column_900,bench_load_pair_latency_cycles,11
spm_column_900,bench_mem_tokens_per_cycle,4
spm_column_900,bench_mixed10_mem_tokens_per_cycle,4
spm_column_900,bench_mixed10_operand_tokens_per_cycle,3.268
spm_column_900,bench_mixed50_mem_tokens_per_cycle,4
spm_column_900,bench_mixed50_operand_tokens_per_cycle,4
spm_column_900,bench_mode3_mem_tokens_per_cycle,4
spm_column_900,bench_mode3_operand_tokens_per_cycle,4
spm_column_900,bench_operand_tokens_per_cycle,4
spm_column_900,bench_random_mem_tokens_per_cycle,2.5
spm_column_900,bench_random_operand_tokens_per_cycle,2.382
spm_column_900,bench_south_mem_tokens_per_cycle,2
spm_column_900,bench_south_operand_tokens_per_cycle,2
spm_column_900,cell_area_um2,3914.85
spm_column_900,core_area_um2,41494.9
spm_column_900,die_area_um2,41494.9
spm_column_900,excepted_endpoints,88
spm_column_900,exceptions,12
spm_column_900,hold_slack_ns,0.010234
spm_column_900,max_delays_ns,1.111
spm_column_900,period_ns,1.111
spm_column_900,power_mw,127.519
spm_column_900,setup_slack_ns,0.061954
spm_column_900,synth_cells,15373
spm_column_900,timed_endpoints,24180
spm_column_900,wire_length_um,262774
spm_column_eco,bench_load_pair_latency_cycles,11
spm_column_eco,bench_mem_tokens_per_cycle,4
spm_column_eco,bench_mixed10_mem_tokens_per_cycle,3.978
spm_column_eco,bench_mixed10_operand_tokens_per_cycle,3.27
spm_column_eco,bench_mixed50_mem_tokens_per_cycle,4
spm_column_eco,bench_mixed50_operand_tokens_per_cycle,4
spm_column_eco,bench_mode3_mem_tokens_per_cycle,4
spm_column_eco,bench_mode3_operand_tokens_per_cycle,4
spm_column_eco,bench_operand_tokens_per_cycle,4
spm_column_eco,bench_random_mem_tokens_per_cycle,2.464
spm_column_eco,bench_random_operand_tokens_per_cycle,2.358
spm_column_eco,bench_south_mem_tokens_per_cycle,2
spm_column_eco,bench_south_operand_tokens_per_cycle,2
spm_column_eco,cell_area_um2,3939.37
spm_column_eco,core_area_um2,41494.9
spm_column_eco,die_area_um2,41494.9
spm_column_eco,excepted_endpoints,88
spm_column_eco,exceptions,12
spm_column_eco,hold_slack_ns,0.010608
spm_column_eco,max_delays_ns,1.25
spm_column_eco,period_ns,1.25
spm_column_eco,power_mw,113.5
spm_column_eco,setup_slack_ns,0.069544
spm_column_eco,synth_cells,15466
spm_column_eco,timed_endpoints,24180
spm_column_eco,wire_length_um,267753
spm_column_eco2,bench_load_pair_latency_cycles,11
spm_column_eco2,bench_mem_tokens_per_cycle,4
spm_column_eco2,bench_mixed10_mem_tokens_per_cycle,4
spm_column_eco2,bench_mixed10_operand_tokens_per_cycle,3.272
spm_column_eco2,bench_mixed50_mem_tokens_per_cycle,4
spm_column_eco2,bench_mixed50_operand_tokens_per_cycle,4
spm_column_eco2,bench_mode3_mem_tokens_per_cycle,4
spm_column_eco2,bench_mode3_operand_tokens_per_cycle,4
spm_column_eco2,bench_operand_tokens_per_cycle,4
spm_column_eco2,bench_random_mem_tokens_per_cycle,2.52
spm_column_eco2,bench_random_operand_tokens_per_cycle,2.334
spm_column_eco2,bench_south_mem_tokens_per_cycle,2
spm_column_eco2,bench_south_operand_tokens_per_cycle,2
spm_column_eco2,cell_area_um2,4051.84
spm_column_eco2,core_area_um2,41494.9
spm_column_eco2,die_area_um2,41494.9
spm_column_eco2,excepted_endpoints,104
spm_column_eco2,exceptions,14
spm_column_eco2,hold_slack_ns,0.01033
spm_column_eco2,max_delays_ns,1.111
spm_column_eco2,period_ns,1.111
spm_column_eco2,power_mw,127.311
spm_column_eco2,setup_slack_ns,0.078012
spm_column_eco2,synth_cells,15522
spm_column_eco2,timed_endpoints,24208
spm_column_eco2,wire_length_um,273171
spm_column_lp,bench_load_pair_latency_cycles,11
spm_column_lp,bench_mem_tokens_per_cycle,4
spm_column_lp,bench_mixed10_mem_tokens_per_cycle,4
spm_column_lp,bench_mixed10_operand_tokens_per_cycle,3.272
spm_column_lp,bench_mixed50_mem_tokens_per_cycle,4
spm_column_lp,bench_mixed50_operand_tokens_per_cycle,4
spm_column_lp,bench_mode3_mem_tokens_per_cycle,4
spm_column_lp,bench_mode3_operand_tokens_per_cycle,4
spm_column_lp,bench_operand_tokens_per_cycle,4
spm_column_lp,bench_random_mem_tokens_per_cycle,2.52
spm_column_lp,bench_random_operand_tokens_per_cycle,2.334
spm_column_lp,bench_south_mem_tokens_per_cycle,2
spm_column_lp,bench_south_operand_tokens_per_cycle,2
spm_column_lp,cell_area_um2,4024.52
spm_column_lp,core_area_um2,41494.9
spm_column_lp,die_area_um2,41494.9
spm_column_lp,excepted_endpoints,104
spm_column_lp,exceptions,11
spm_column_lp,hold_slack_ns,0.010421
spm_column_lp,max_delays_ns,1.111
spm_column_lp,period_ns,1.111
spm_column_lp,power_mw,88.269
spm_column_lp,setup_slack_ns,0.115249
spm_column_lp,synth_cells,15522
spm_column_lp,timed_endpoints,29860
spm_column_lp,wire_length_um,262790
spm_column_narrow,bench_load_pair_latency_cycles,11
spm_column_narrow,bench_mem_tokens_per_cycle,4
spm_column_narrow,bench_mixed10_mem_tokens_per_cycle,4
spm_column_narrow,bench_mixed10_operand_tokens_per_cycle,3.272
spm_column_narrow,bench_mixed50_mem_tokens_per_cycle,4
spm_column_narrow,bench_mixed50_operand_tokens_per_cycle,4
spm_column_narrow,bench_mode3_mem_tokens_per_cycle,4
spm_column_narrow,bench_mode3_operand_tokens_per_cycle,4
spm_column_narrow,bench_operand_tokens_per_cycle,4
spm_column_narrow,bench_random_mem_tokens_per_cycle,2.52
spm_column_narrow,bench_random_operand_tokens_per_cycle,2.334
spm_column_narrow,bench_south_mem_tokens_per_cycle,2
spm_column_narrow,bench_south_operand_tokens_per_cycle,2
spm_column_narrow,cell_area_um2,4135.65
spm_column_narrow,core_area_um2,43980.5
spm_column_narrow,die_area_um2,43980.5
spm_column_narrow,excepted_endpoints,104
spm_column_narrow,exceptions,11
spm_column_narrow,hold_slack_ns,0.011984
spm_column_narrow,max_delays_ns,1.111
spm_column_narrow,period_ns,1.111
spm_column_narrow,power_mw,89.1051
spm_column_narrow,setup_slack_ns,0.083939
spm_column_narrow,synth_cells,15522
spm_column_narrow,timed_endpoints,29860
spm_column_narrow,wire_length_um,297313
spm_column_spares,bench_load_pair_latency_cycles,11
spm_column_spares,bench_mem_tokens_per_cycle,4
spm_column_spares,bench_mixed10_mem_tokens_per_cycle,4
spm_column_spares,bench_mixed10_operand_tokens_per_cycle,3.268
spm_column_spares,bench_mixed50_mem_tokens_per_cycle,4
spm_column_spares,bench_mixed50_operand_tokens_per_cycle,4
spm_column_spares,bench_mode3_mem_tokens_per_cycle,4
spm_column_spares,bench_mode3_operand_tokens_per_cycle,4
spm_column_spares,bench_operand_tokens_per_cycle,4
spm_column_spares,bench_random_mem_tokens_per_cycle,2.5
spm_column_spares,bench_random_operand_tokens_per_cycle,2.382
spm_column_spares,bench_south_mem_tokens_per_cycle,2
spm_column_spares,bench_south_operand_tokens_per_cycle,2
spm_column_spares,cell_area_um2,4051.84
spm_column_spares,core_area_um2,41494.9
spm_column_spares,die_area_um2,41494.9
spm_column_spares,excepted_endpoints,88
spm_column_spares,exceptions,12
spm_column_spares,hold_slack_ns,0.01033
spm_column_spares,max_delays_ns,1.111
spm_column_spares,period_ns,1.111
spm_column_spares,power_mw,127.549
spm_column_spares,setup_slack_ns,0.078296
spm_column_spares,synth_cells,15373
spm_column_spares,timed_endpoints,24180
spm_column_spares,wire_length_um,271530
spm_slice,bench_load_pair_latency_cycles,11
spm_slice,bench_mem_tokens_per_cycle,4
spm_slice,bench_mixed10_mem_tokens_per_cycle,3.978
spm_slice,bench_mixed10_operand_tokens_per_cycle,3.27
spm_slice,bench_mixed50_mem_tokens_per_cycle,4
spm_slice,bench_mixed50_operand_tokens_per_cycle,4
spm_slice,bench_operand_tokens_per_cycle,4
spm_slice,bench_random_mem_tokens_per_cycle,2.464
spm_slice,bench_random_operand_tokens_per_cycle,2.358
spm_slice,bench_south_mem_tokens_per_cycle,2
spm_slice,bench_south_operand_tokens_per_cycle,2
spm_slice,cell_area_um2,2337.49
spm_slice,core_area_um2,6894.3
spm_slice,die_area_um2,7084.42
spm_slice,excepted_endpoints,0
spm_slice,exceptions,2
spm_slice,hold_slack_ns,0.010812
spm_slice,period_ns,1.25
spm_slice,power_mw,25.8825
spm_slice,setup_slack_ns,0.139616
spm_slice,synth_cells,10975
spm_slice,timed_endpoints,14426
spm_slice,wire_length_um,90724.6
spm_slice_900,bench_load_pair_latency_cycles,11
spm_slice_900,bench_mem_tokens_per_cycle,4
spm_slice_900,bench_mixed10_mem_tokens_per_cycle,4
spm_slice_900,bench_mixed10_operand_tokens_per_cycle,3.268
spm_slice_900,bench_mixed50_mem_tokens_per_cycle,4
spm_slice_900,bench_mixed50_operand_tokens_per_cycle,4
spm_slice_900,bench_mode3_mem_tokens_per_cycle,4
spm_slice_900,bench_mode3_operand_tokens_per_cycle,4
spm_slice_900,bench_operand_tokens_per_cycle,4
spm_slice_900,bench_random_mem_tokens_per_cycle,2.5
spm_slice_900,bench_random_operand_tokens_per_cycle,2.382
spm_slice_900,bench_south_mem_tokens_per_cycle,2
spm_slice_900,bench_south_operand_tokens_per_cycle,2
spm_slice_900,cell_area_um2,2362.66
spm_slice_900,core_area_um2,6894.3
spm_slice_900,die_area_um2,7084.42
spm_slice_900,excepted_endpoints,0
spm_slice_900,exceptions,2
spm_slice_900,hold_slack_ns,0.011225
spm_slice_900,period_ns,1.111
spm_slice_900,power_mw,29.1073
spm_slice_900,setup_slack_ns,0.104566
spm_slice_900,synth_cells,11007
spm_slice_900,timed_endpoints,14426
spm_slice_900,wire_length_um,92330.5
spm_slice_lp,bench_load_pair_latency_cycles,11
spm_slice_lp,bench_mem_tokens_per_cycle,4
spm_slice_lp,bench_mixed10_mem_tokens_per_cycle,4
spm_slice_lp,bench_mixed10_operand_tokens_per_cycle,3.272
spm_slice_lp,bench_mixed50_mem_tokens_per_cycle,4
spm_slice_lp,bench_mixed50_operand_tokens_per_cycle,4
spm_slice_lp,bench_mode3_mem_tokens_per_cycle,4
spm_slice_lp,bench_mode3_operand_tokens_per_cycle,4
spm_slice_lp,bench_operand_tokens_per_cycle,4
spm_slice_lp,bench_random_mem_tokens_per_cycle,2.52
spm_slice_lp,bench_random_operand_tokens_per_cycle,2.334
spm_slice_lp,bench_south_mem_tokens_per_cycle,2
spm_slice_lp,bench_south_operand_tokens_per_cycle,2
spm_slice_lp,cell_area_um2,2360.56
spm_slice_lp,core_area_um2,6894.3
spm_slice_lp,die_area_um2,7084.42
spm_slice_lp,excepted_endpoints,0
spm_slice_lp,exceptions,1
spm_slice_lp,hold_slack_ns,0.005154
spm_slice_lp,period_ns,1.111
spm_slice_lp,power_mw,19.2841
spm_slice_lp,setup_slack_ns,0.106245
spm_slice_lp,synth_cells,10494
spm_slice_lp,timed_endpoints,17853
spm_slice_lp,wire_length_um,87897.9
spm_slice_narrow,bench_load_pair_latency_cycles,11
spm_slice_narrow,bench_mem_tokens_per_cycle,4
spm_slice_narrow,bench_mixed10_mem_tokens_per_cycle,4
spm_slice_narrow,bench_mixed10_operand_tokens_per_cycle,3.272
spm_slice_narrow,bench_mixed50_mem_tokens_per_cycle,4
spm_slice_narrow,bench_mixed50_operand_tokens_per_cycle,4
spm_slice_narrow,bench_mode3_mem_tokens_per_cycle,4
spm_slice_narrow,bench_mode3_operand_tokens_per_cycle,4
spm_slice_narrow,bench_operand_tokens_per_cycle,4
spm_slice_narrow,bench_random_mem_tokens_per_cycle,2.52
spm_slice_narrow,bench_random_operand_tokens_per_cycle,2.334
spm_slice_narrow,bench_south_mem_tokens_per_cycle,2
spm_slice_narrow,bench_south_operand_tokens_per_cycle,2
spm_slice_narrow,cell_area_um2,2393.15
spm_slice_narrow,core_area_um2,6861.23
spm_slice_narrow,die_area_um2,7078.01
spm_slice_narrow,excepted_endpoints,0
spm_slice_narrow,exceptions,1
spm_slice_narrow,hold_slack_ns,0.013079
spm_slice_narrow,period_ns,1.111
spm_slice_narrow,power_mw,19.3982
spm_slice_narrow,setup_slack_ns,0.049327
spm_slice_narrow,synth_cells,10494
spm_slice_narrow,timed_endpoints,17853
spm_slice_narrow,wire_length_um,98864.3
spm_slice_spares,bench_load_pair_latency_cycles,11
spm_slice_spares,bench_mem_tokens_per_cycle,4
spm_slice_spares,bench_mixed10_mem_tokens_per_cycle,4
spm_slice_spares,bench_mixed10_operand_tokens_per_cycle,3.268
spm_slice_spares,bench_mixed50_mem_tokens_per_cycle,4
spm_slice_spares,bench_mixed50_operand_tokens_per_cycle,4
spm_slice_spares,bench_mode3_mem_tokens_per_cycle,4
spm_slice_spares,bench_mode3_operand_tokens_per_cycle,4
spm_slice_spares,bench_operand_tokens_per_cycle,4
spm_slice_spares,bench_random_mem_tokens_per_cycle,2.5
spm_slice_spares,bench_random_operand_tokens_per_cycle,2.382
spm_slice_spares,bench_south_mem_tokens_per_cycle,2
spm_slice_spares,bench_south_operand_tokens_per_cycle,2
spm_slice_spares,cell_area_um2,2387.01
spm_slice_spares,core_area_um2,6894.3
spm_slice_spares,die_area_um2,7084.42
spm_slice_spares,excepted_endpoints,0
spm_slice_spares,exceptions,2
spm_slice_spares,hold_slack_ns,0.012782
spm_slice_spares,period_ns,1.111
spm_slice_spares,power_mw,29.0317
spm_slice_spares,setup_slack_ns,0.063575
spm_slice_spares,synth_cells,11007
spm_slice_spares,timed_endpoints,14426
spm_slice_spares,wire_length_um,91807.9

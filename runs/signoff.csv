name,figure,value
toulon_chip,bench_mb_cycles,213
toulon_chip,cell_area_um2,890609
toulon_chip,core_area_um2,3.07624e+06
toulon_chip,die_area_um2,6.12068e+06
toulon_chip,excepted_endpoints,29356
toulon_chip,exceptions,24
toulon_chip,hold_slack_ns,0.116641
toulon_chip,max_delays_ns,58.333
toulon_chip,period_ns,8.333
toulon_chip,power_mw,42.5498
toulon_chip,setup_slack_ns,0.565201
toulon_chip,synth_cells,45107
toulon_chip,timed_endpoints,52525
toulon_chip,wire_length_um,2.7409e+06
toulon_chip_133,bench_mb_cycles,214
toulon_chip_133,cell_area_um2,896239
toulon_chip_133,core_area_um2,3.07624e+06
toulon_chip_133,die_area_um2,6.12068e+06
toulon_chip_133,excepted_endpoints,29368
toulon_chip_133,exceptions,24
toulon_chip_133,hold_slack_ns,0.106189
toulon_chip_133,max_delays_ns,57.5
toulon_chip_133,period_ns,7.5
toulon_chip_133,power_mw,47.1594
toulon_chip_133,setup_slack_ns,0.087302
toulon_chip_133,synth_cells,45439
toulon_chip_133,timed_endpoints,52539
toulon_chip_133,wire_length_um,2.71276e+06
toulon_chip_eco1,bench_mb_cycles,213
toulon_chip_eco1,cell_area_um2,891275
toulon_chip_eco1,core_area_um2,3.07624e+06
toulon_chip_eco1,die_area_um2,6.12068e+06
toulon_chip_eco1,excepted_endpoints,29368
toulon_chip_eco1,exceptions,24
toulon_chip_eco1,hold_slack_ns,0.116641
toulon_chip_eco1,max_delays_ns,58.333
toulon_chip_eco1,period_ns,8.333
toulon_chip_eco1,power_mw,42.5112
toulon_chip_eco1,setup_slack_ns,0.54605
toulon_chip_eco1,synth_cells,45426
toulon_chip_eco1,timed_endpoints,52539
toulon_chip_eco1,wire_length_um,2.74715e+06
toulon_chip_mend,bench_mb_cycles,213
toulon_chip_mend,cell_area_um2,899202
toulon_chip_mend,core_area_um2,3.07624e+06
toulon_chip_mend,die_area_um2,6.12068e+06
toulon_chip_mend,excepted_endpoints,29504
toulon_chip_mend,exceptions,24
toulon_chip_mend,hold_slack_ns,0.119941
toulon_chip_mend,max_delays_ns,58.333
toulon_chip_mend,period_ns,8.333
toulon_chip_mend,power_mw,43.0381
toulon_chip_mend,setup_slack_ns,0.927114
toulon_chip_mend,synth_cells,45575
toulon_chip_mend,timed_endpoints,52777
toulon_chip_mend,wire_length_um,2.67756e+06
toulon_chip_mend2,bench_mb_cycles,217
toulon_chip_mend2,cell_area_um2,1.06072e+06
toulon_chip_mend2,core_area_um2,3.07624e+06
toulon_chip_mend2,die_area_um2,6.12068e+06
toulon_chip_mend2,excepted_endpoints,29960
toulon_chip_mend2,exceptions,24
toulon_chip_mend2,hold_slack_ns,0.093898
toulon_chip_mend2,max_delays_ns,58.333
toulon_chip_mend2,period_ns,8.333
toulon_chip_mend2,power_mw,44.5284
toulon_chip_mend2,setup_slack_ns,0.90345
toulon_chip_mend2,synth_cells,48493
toulon_chip_mend2,timed_endpoints,62279
toulon_chip_mend2,wire_length_um,2.88752e+06
toulon_chip_mend2_133,bench_mb_cycles,218
toulon_chip_mend2_133,cell_area_um2,1.06072e+06
toulon_chip_mend2_133,core_area_um2,3.07624e+06
toulon_chip_mend2_133,die_area_um2,6.12068e+06
toulon_chip_mend2_133,excepted_endpoints,29960
toulon_chip_mend2_133,exceptions,24
toulon_chip_mend2_133,hold_slack_ns,0.093898
toulon_chip_mend2_133,max_delays_ns,57.5
toulon_chip_mend2_133,period_ns,7.5
toulon_chip_mend2_133,power_mw,49.2033
toulon_chip_mend2_133,setup_slack_ns,0.070449
toulon_chip_mend2_133,synth_cells,48493
toulon_chip_mend2_133,timed_endpoints,62279
toulon_chip_mend2_133,wire_length_um,2.88752e+06
toulon_chip_mend3,bench_mb_cycles,217
toulon_chip_mend3,cell_area_um2,1.08205e+06
toulon_chip_mend3,core_area_um2,3.07624e+06
toulon_chip_mend3,die_area_um2,6.12068e+06
toulon_chip_mend3,excepted_endpoints,30044
toulon_chip_mend3,exceptions,24
toulon_chip_mend3,hold_slack_ns,0.080417
toulon_chip_mend3,max_delays_ns,58.333
toulon_chip_mend3,period_ns,8.333
toulon_chip_mend3,power_mw,46.1174
toulon_chip_mend3,setup_slack_ns,0.971458
toulon_chip_mend3,synth_cells,49450
toulon_chip_mend3,timed_endpoints,63210
toulon_chip_mend3,wire_length_um,2.99121e+06
toulon_chip_mend3_133,bench_mb_cycles,218
toulon_chip_mend3_133,cell_area_um2,1.08205e+06
toulon_chip_mend3_133,core_area_um2,3.07624e+06
toulon_chip_mend3_133,die_area_um2,6.12068e+06
toulon_chip_mend3_133,excepted_endpoints,30044
toulon_chip_mend3_133,exceptions,24
toulon_chip_mend3_133,hold_slack_ns,0.080417
toulon_chip_mend3_133,max_delays_ns,57.5
toulon_chip_mend3_133,period_ns,7.5
toulon_chip_mend3_133,power_mw,50.9682
toulon_chip_mend3_133,setup_slack_ns,0.138459
toulon_chip_mend3_133,synth_cells,49450
toulon_chip_mend3_133,timed_endpoints,63210
toulon_chip_mend3_133,wire_length_um,2.99121e+06
toulon_chip_mend_133,bench_mb_cycles,214
toulon_chip_mend_133,cell_area_um2,899202
toulon_chip_mend_133,core_area_um2,3.07624e+06
toulon_chip_mend_133,die_area_um2,6.12068e+06
toulon_chip_mend_133,excepted_endpoints,29504
toulon_chip_mend_133,exceptions,24
toulon_chip_mend_133,hold_slack_ns,0.119941
toulon_chip_mend_133,max_delays_ns,57.5
toulon_chip_mend_133,period_ns,7.5
toulon_chip_mend_133,power_mw,47.5682
toulon_chip_mend_133,setup_slack_ns,0.094114
toulon_chip_mend_133,synth_cells,45575
toulon_chip_mend_133,timed_endpoints,52777
toulon_chip_mend_133,wire_length_um,2.67756e+06

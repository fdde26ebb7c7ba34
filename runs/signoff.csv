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

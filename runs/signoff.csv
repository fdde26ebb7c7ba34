name,figure,value
toulon_chip,bench_mb_cycles,213
toulon_chip,cell_area_um2,884342
toulon_chip,core_area_um2,3.07624e+06
toulon_chip,die_area_um2,6.12068e+06
toulon_chip,excepted_endpoints,29156
toulon_chip,exceptions,24
toulon_chip,hold_slack_ns,0.077659
toulon_chip,max_delays_ns,58.333
toulon_chip,period_ns,8.333
toulon_chip,power_mw,42.3804
toulon_chip,setup_slack_ns,0.406732
toulon_chip,synth_cells,45325
toulon_chip,timed_endpoints,52287
toulon_chip,wire_length_um,2.73381e+06

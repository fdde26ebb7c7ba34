# reset and interrupt
# rst_n has no clock. Its release is synchronized in each functional domain
# and held still by the tester in the test modes, so its spread to the reset
# pins is bounded to one core period in place of recovery and removal checks.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# irq is a level that the host reads without a clock of its own, so only its
# delay from the status register to the pin is bounded.
set_max_delay $core_period -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# core clock
set core_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]

# mode
# Capture: the group gates stay open, the clock muxes put the ts input and
# register port flops on the core clock, and the scan muxes are off.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# tester
set tester_delay [expr {0.25 * $core_period}]
set tester_inputs [get_ports {ts_in_valid ts_in_sync ts_in_err ts_in_data[*] spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max $tester_delay $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set tester_outputs [get_ports {ts_out_* spi_miso}]
set_output_delay -clock core_clk -max $tester_delay $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

source [file join [file dirname [info script]] asynchronous.sdc]

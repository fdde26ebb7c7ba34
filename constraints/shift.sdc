# core clock
set core_period 10.0
create_clock -name core_clk -period $core_period [get_ports core_clk]

# group clocks
# The shift sequencer opens group gate k on every fourth core edge, a quarter
# of the shift period after group k-1, so each gate output is its own clock.
create_generated_clock -name scan_grp0 -source [get_ports core_clk] -edges {1 2 9} \
    [get_pins -hierarchical *u_gate_grp0*/GCLK]
create_generated_clock -name scan_grp1 -source [get_ports core_clk] -edges {3 4 11} \
    [get_pins -hierarchical *u_gate_grp1*/GCLK]
create_generated_clock -name scan_grp2 -source [get_ports core_clk] -edges {5 6 13} \
    [get_pins -hierarchical *u_gate_grp2*/GCLK]
create_generated_clock -name scan_grp3 -source [get_ports core_clk] -edges {7 8 15} \
    [get_pins -hierarchical *u_gate_grp3*/GCLK]

# mode
# Shift: the clock muxes put the ts input and register port flops on their
# group clocks, and every scan flop loads its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

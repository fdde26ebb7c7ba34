# core clock
set core_period 7.5
create_clock -name core_clk -period $core_period [get_ports core_clk]

# ts output clocks
# The output registers sit behind a gate that opens on one core edge in four,
# so their launch edges are declared here and no multicycle path is needed.
create_generated_clock -name ts_out_launch -source [get_ports core_clk] -edges {1 2 9} \
    [get_pins -hierarchical *u_gate_ts_out*/GCLK]
create_generated_clock -name ts_out_clk -source [get_ports core_clk] -edges {7 11 15} \
    [get_ports ts_out_clk]

# ts input clock
create_clock -name ts_in_clk -period 37.037 [get_ports ts_in_clk]

# register port clock
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

# mode
# Functional mode: the clock muxes pass the outside clocks, the group gates
# stay open and the scan muxes are off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer passes every input of a mux whose select is constant. The clock
# muxes would let the group clocks reach the ts input and register port
# flops, the scan output muxes would time the chain ends as ts output data,
# and the reset bypass muxes would carry the raw reset past its
# synchronizers, so the inputs that this mode leaves unselected are cut.
set_disable_timing -from A1 -to X \
    [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" *u_mux_ts_in*]
set_disable_timing -from A1 -to X \
    [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" *u_mux_spi*]
set_disable_timing -from A1 -to X \
    [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" *u_scan_output*]
set_disable_timing -from A1 -to X \
    [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" *u_bypass*]

# The scan flops check their scan data pins whatever scan_en holds, so the
# chains would time scan inputs and links between domains as functional
# paths. Scan data is timed in shift mode only.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

source [file join [file dirname [info script]] common.sdc]

# ts input
set ts_inputs [get_ports {ts_in_valid ts_in_sync ts_in_err ts_in_data[*]}]
set_input_delay -clock ts_in_clk -max 16.0 $ts_inputs
set_input_delay -clock ts_in_clk -min 0.0 $ts_inputs

# ts output
set ts_outputs [get_ports {ts_out_valid ts_out_sync ts_out_data[*]}]
set_output_delay -clock ts_out_clk -max 15.0 $ts_outputs
set_output_delay -clock ts_out_clk -min 0.0 $ts_outputs

# register port
set_input_delay -clock spi_sck -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sck -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# crossings
# Every path between the core and the ts input or register port domains ends
# in a two-flop synchronizer or in data held stable behind a synchronized Gray
# pointer or toggle. Hold is not checked there, and the delay is bounded to
# one core period so that Gray and held bits cannot be sampled a cycle apart.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ts_in_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ts_in_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ts_in_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ts_in_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]

source [file join [file dirname [info script]] asynchronous.sdc]
